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

# Port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
improve_placement
check_placement -verbose

# Timing at the slow corner, estimated wires, ideal clock
estimate_parasitics -placement
file mkdir $build/place
report_path_groups $build/place/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/limits.rpt
report_design_area > $build/place/area.rpt

save_stage $build/place $design
