# Jute-RSG global route settings

# Repair setup only on paths that miss by more than 300 ps at this stage
# The worst paths at this stage (about -260 ps, led by clock gate enables) come from long
# logic paths in the RTL. Repair on global-route parasitics spent over 20 minutes on them
# without moving the worst slack. Hold and slew are still repaired in full.
set ::env(SETUP_SLACK_MARGIN) -300
