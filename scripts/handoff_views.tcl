# one corner a session, since with several loaded the fast view gets the
# slow clock-to-output and hides hold misses at the top
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set tag [dict get {slow SS fast FF} $corner]

# libraries
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
      SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
    read_liberty $library/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $library/$macro.lib
}

read_db $::env(HANDOFF_ODB)

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ide_tx_$corner $out/ide_tx_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ide_tx.lef
}
