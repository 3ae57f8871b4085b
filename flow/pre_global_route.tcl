# repair margins on global-route parasitics
# Hold keeps the tree stage's 10 ps here. Clock nets stay dont-touch from the tree stage.
set ::env(SLEW_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 10
