# Refusal case of the threshold-voltage swap's footprint check (flow/common/vt_twin.tcl):
# an LVT inverter and its SLVT twin must pass, and three pairs that differ must each stop it:
# another drive strength (size), a buffer for an inverter of the same size (pin shapes), and a
# NAND2 against a NOR2 of the same size (pin or obstruction shapes).
source flow/common/vt_twin.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
check_same_footprint [$db findMaster INVx1_ASAP7_75t_L] [$db findMaster INVx1_ASAP7_75t_SL]
check_same_footprint [$db findMaster SDFHx1_ASAP7_75t_L] [$db findMaster SDFHx1_ASAP7_75t_SL]
puts "vt-twin: INVx1 and SDFHx1 LVT and SLVT twins accepted"
set refused 0
foreach {a b} {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_SL
               BUFx2_ASAP7_75t_L INVx3_ASAP7_75t_SL
               NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL} {
  set ma [$db findMaster $a]
  set mb [$db findMaster $b]
  if {$ma eq "NULL" || $mb eq "NULL"} {
    puts "vt-twin: no master $a or $b"
    exit 1
  }
  if {[catch {check_same_footprint $ma $mb} message]} {
    puts "vt-twin: refused $a -> $b: $message"
    incr refused
  } else {
    puts "vt-twin: accepted $a -> $b"
  }
}
if {$refused != 3} {
  puts "vt-twin: $refused of 3 bad pairs refused"
  exit 1
}
puts "vt-twin: all 3 bad pairs refused"
