# Before global routing

# Repair with the same margins as after the tree
set ::env(SETUP_SLACK_MARGIN) $::env(PKTZ_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(PKTZ_HOLD_MARGIN)
