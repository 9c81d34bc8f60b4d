# ============================================================================
# slack.tcl
# Slack spent on power and area in laypnr
# ============================================================================

# Every step that sizes gives slack beyond its target to power and area.
set_opt_config -spend_slack 1
