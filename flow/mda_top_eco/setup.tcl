# Release 1.1 top: the top's names, views and constraints, with the ECO's own folders
source flow/mda_top/setup.tcl
source flow/mda_top/parasitics.tcl
source flow/mda_top/wires.tcl
source tools/layout.tcl

set start build/$design/final/$design.odb
set build build/mda_top_eco
