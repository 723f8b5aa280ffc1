# Estimates from the extraction rules of the slow sign-off corner
# The platform's wire values would otherwise replace the rules when stage scripts source them.
set_extraction_rules_file -flow $::env(ESTIMATE_RULES)
