# cell area is cheap at the top, with three times the cells' area still free
set_opt_config -area_per_period 20
