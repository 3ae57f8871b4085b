# repair margins on global-route parasitics
# Global-route parasitics sit closer to the extracted ones than placement's, so hold keeps 10 ps
# here against the tree stage's 15. Clock nets stay dont-touch from the tree stage.
set ::env(SLEW_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 10
