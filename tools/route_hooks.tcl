# A last local pass clears the few markers that the detailed router can leave
# after its rounds. The check that follows writes the report the stage judges.
finish_route
detailed_route -check_only -output_drc $::env(REPORT_DIR)/drc.rpt
