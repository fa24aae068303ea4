# mda_channel placement: global placement, scan chains, repair, legal placement
source flow/mda_channel/setup.tcl
source flow/lib/scan.tcl
read_db $build/floorplan/$design.odb
read_sdc $sdc
set_layout_rules

# Global placement
# The density target sits a little above the utilization, so cells spread
# over the logic region and the capture channels without filling them.
global_placement -timing_driven -density 0.70

# Scan chains
# Four chains, stitched by location now that the flops have their places.
set lengths [stitch_scan_chains 4]
puts "scan chain lengths: $lengths"

# Port buffers
# Ports under case analysis get none from buffer_ports, so scan_en takes its
# buffer here and its tree from repair_design.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$scan_enable getName]] \
  -buffer_name scan_en_port -net_name scan_en_tree
buffer_ports

# Electrical repair
estimate_parasitics -placement
repair_design -case_ports
legalize

# Setup repair
# Sizing and buffering close the paths that placement left short, so the
# clock tree starts from a design that meets its clock.
estimate_parasitics -placement
repair_timing -setup
legalize
improve_placement
check_placement -verbose

# Timing at the slow corner, estimated wires, ideal clock
estimate_parasitics -placement
file mkdir $build/place
report_path_groups $build/place/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/limits.rpt
report_design_area > $build/place/area.rpt

save_stage $build/place $design
