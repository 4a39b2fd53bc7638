# Power pricing in placement and repair

# Give the slack beyond each repair's target to area and power, and price the registers' clock pins by their clock,
# so that placement lines the registers up for their leaves. laypnr keeps both in the database, so every later stage
# and the ECO use them.
set_opt_config -spend_slack 1 -area_per_power 1
report_opt_config
