# the top's repair weighs slack above area, because the spine is small beside the slices
if {$prefix eq "top"} {
  set_opt_config -area_per_period 20 -close_reachable 1
}
