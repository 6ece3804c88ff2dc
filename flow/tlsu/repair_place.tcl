# the post-placement repair step does not apply the platform's dont-use list
set_dont_use $::env(DONT_USE_CELLS)

# cell area is cheap at the top, with three times the cells' area still free
set_opt_config -area_per_period 20

