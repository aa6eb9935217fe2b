# Setup repair on the placed design, ahead of legalisation
#
# Repair works in LVT and RVT first. SLVT, which may make up at most 28% of the cells, is then
# offered only as threshold swaps on the paths that still fail.

# Port buffers
# Every input meets a buffer before any logic and every output leaves from one. Setup repair
# removes buffers to speed up paths, and it once took the buffer of l1req_ready, which loads
# the output register's clock gate. The port buffers are held as they are from here on, so that
# repair may remove every other buffer.
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] eq "clk"} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
    set_dont_touch [get_cells -of_objects $loads]
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -buffer_name port_buffer -net_name port_net
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
}
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match BUF* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    set_dont_touch [get_cells -of_objects $drivers]
  }
}

estimate_parasitics -placement
repair_timing_helper -setup

unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -sequence vt_swap -skip_last_gasp
set_dont_use [get_lib_cells *_SL]
