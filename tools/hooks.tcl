# Layout tool hooks: its own options behind plain procedures for the flow

# Hold repair that mends the ends under the margin and pads none that meet it
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
