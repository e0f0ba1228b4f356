# Writes bypass.odb into CASE_DIR: a 20 x 20 um block whose ld_ready is rst_n through one buffer,
# so the reset reaches the ready without a reset synchronizer's clear arc.

set out $::env(CASE_DIR)
file mkdir $out
set stack $::env(STACK_DIR)
read_lef $stack/lef/asap7_tech_7m.lef
read_lef $stack/lef/asap7sc7p5t_28_L_1x_220121a.lef

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip bypass]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {20 * $dbu}] [expr {20 * $dbu}]]

proc port {name direction x} {
  set net [odb::dbNet_create $::block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  set pin [odb::dbBPin_create $bterm]
  set centre [expr {round($x * $::dbu)}]
  set half [expr {round(0.012 * $::dbu)}]
  odb::dbBox_create $pin [$::tech findLayer M5] [expr {$centre - $half}] 0 [expr {$centre + $half}] \
    [expr {round(0.2 * $::dbu)}]
  $pin setPlacementStatus FIRM
  return $net
}

set reset [port rst_n INPUT 5.004]
set ready [port ld_ready OUTPUT 15.036]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] bypass_buffer]
$buffer setLocation [expr {10 * $dbu}] [expr {round(1.08 * $dbu)}]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $reset
[$buffer findITerm Y] connect $ready

write_db $out/bypass.odb
