VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCES MICRONS 1000 ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u2 BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u3 AND2x2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1200 ) ( 3100 * )
      NEW M1 ( 1100 1200 ) VIA12 ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - c ( u3 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M3 ( 5600 1000 ) ( * 2000 )
      NEW M2 ( 1000 2000 ) ( 5600 * ) ;
END NETS
END DESIGN
