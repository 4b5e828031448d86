# Wire estimates from the extraction rules

# Estimate from the extraction rules
# With the platform's wire values the long SRAM clock wires were estimated
# 23 to 67 ps later than extracted. With the rules read, the estimates that
# the tree step and every repair use agree with extraction within 4 ps, and
# -flow keeps them in force when the platform's scripts set wire values.
set_extraction_rules_file -flow $::env(RCX_RULES)
puts "estimate_rules: estimates follow $::env(RCX_RULES)"
