# ANTENNAS
# The stock pass repairs each net to the rule's exact ratio, and nets that the
# detailed router then lengthens break it again. A second pass with a 30%
# margin leaves room for that.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
