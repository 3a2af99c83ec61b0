# ANTENNAS
# Nets repaired to the rule's exact ratio broke it again once the detailed
# router lengthened them, so the repair keeps a 30% margin. This pass
# replaces the stock one.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
