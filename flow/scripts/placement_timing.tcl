# Setup repair on the placed design, ahead of legalisation
#
# Repair works in LVT and RVT first. SLVT, which may make up at most 28% of the cells, is then
# offered only as threshold swaps on the paths that still fail.
estimate_parasitics -placement
repair_timing_helper -setup

unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -sequence vt_swap -skip_last_gasp
set_dont_use [get_lib_cells *_SL]

# Port buffers
# Setup repair can take an input's buffer out to speed up its path (l1req_ready into the output
# register's clock gate lost it), and every input must meet a buffer before any logic.
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] eq "clk"} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} continue
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -buffer_name port_buffer -net_name port_net
}
