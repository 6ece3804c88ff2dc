# More rounds of detailed routing on a route that the router left open. It
# rests once its rounds gain little (DRT-9910) and goes on only with a time
# limit, which is set here.
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_ROUTE_DB)
read_sdc $::env(TOP_ROUTE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
detailed_route -output_drc $::env(TOP_ROUTE_DRC) -droute_end_iter 64 -verbose 1 \
  -droute_time_limit $::env(TOP_ROUTE_SECONDS)
write_db $::env(TOP_ROUTE_DB)
