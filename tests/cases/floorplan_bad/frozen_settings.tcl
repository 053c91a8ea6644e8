# the bad layout checked against a frozen outline it does not have
source tests/cases/floorplan_bad/settings.tcl
set frozen_outline {231.12 115.56}
