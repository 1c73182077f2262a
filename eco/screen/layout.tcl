# Ket screening: the thresholds and the skip bits of the density words are new, and the valid
# bit of each lane's tag stage 2 now drops a screened product.
expect_changes {
  {u_ket_store.screen_threshold\[*\]*}
  {u_ket_store.density_skip\[*\]*}
  {u_back.u_density.entry_skip\[*\]*}
  {u_back.u_contraction.product_screened\[*\]*}
} {
  {u_back.u_contraction.sum_tag\[2\]\[*\]\[7\]*/D}
}

# each new flop on the clock of the register beside it
expect_clock {u_ket_store.screen_threshold*} {u_ket_store.ket_read_buffer*}
expect_clock {u_ket_store.density_skip*} {u_ket_store.density_data*}
expect_clock {u_back.u_density.entry_skip*} {u_back.u_density.entry\[*}
expect_clock {u_back.u_contraction.product_screened*} {u_back.u_contraction.sum_tag\[1\]*}
