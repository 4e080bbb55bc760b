# Setup repair's price of area in the routed ECO

# laypnr's setup repair weighs each step's area against the share of the period it gains, and stops where a step
# costs more than its price. set_opt_config -area_per_period sets that price, in percent of area per percent of
# period, for the repair that follows.
proc repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}
