# ============================================================================
# layout_report.tcl : laypnr's list of failing paths by register
# ============================================================================

report_failing_paths -format tsv -max_count 200 -scene slow \
  -file $::env(REPORTS_DIR)/$::env(STAGE_NAME)_failing.tsv
