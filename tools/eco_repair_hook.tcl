# the router's repair weighs area against period; the ECO's few hundred cells may take area
# where the new logic misses the period
set_opt_config -area_per_period 20
