# scan_en is held by case analysis in both modes, so repair_design leaves its
# buffer tree as placement built it unless it is told to take ports under
# case analysis too; sign-off still holds the tree's edges to the slew limit
# (some branches came out at 350 ps against 320 once routed).
repair_design -case_ports -slew_margin 10 -cap_margin 10
