# State registers keep the encoding of the RTL. Recoded state machines have
# no partner register in the RTL, which leaves the netlist unprovable there.
read_rtlil 1_1_yosys_canonicalize.rtlil
setattr -set fsm_encoding "none" w:*
write_rtlil 1_1_yosys_canonicalize.rtlil
