# SCAN ENABLE REPAIR
# func.sdc holds scan_en at 0, and buffer_ports and repair_design skip a net under case analysis,
# so the flow's own repairs leave the enable of every scan flop on the port. Placement builds its
# tree with the case analysis lifted for that one repair; global route and the ECO round repair it
# again the same way against their own parasitics, so that the tree meets the slew limits as
# routed. Only repair_design runs this way: func's timing repairs keep scan_en at 0.
proc with_scan_enable_free {args} {
  unset_case_analysis [get_ports scan_en]
  set result [uplevel 1 $args]
  set_case_analysis 0 [get_ports scan_en]
  return $result
}
