# Sticky FP64 flag: two event registers beside the adders that they watch, the flag in control,
# and status bit 3, which read 0 before, now shows the flag.
expect_changes {
  {u_back.u_contraction.sum_overflow*}
  {u_back.u_jstore.fold_overflow*}
  {u_control.fp64_flag*}
} {
  {status\[3\]*/D}
}

expect_clock {u_back.u_contraction.sum_overflow*} {u_back.u_contraction.sum_tag\[11\]*}
expect_clock {u_back.u_jstore.fold_overflow*} {u_back.u_jstore.state*}
expect_clock {u_control.fp64_flag*} {u_control.quartet_count*}
