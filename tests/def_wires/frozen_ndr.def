VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCES MICRONS 1000 ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M4 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - u1 BUFx4_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u2 BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - ck ( u1 Y ) ( u2 A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 0 1000 ) ( 5000 * ) ;
    - b ( u2 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M4 ( 1000 1200 ) ( 4000 * ) ;
END NETS
END DESIGN
