# The interrupt flop loses its reset and holds its own value, so irq stays unknown.
/\\irq\$_DFF_PN0_ /,/);/ {
  s/\.D(interrupt_pending)/.D(irq)/
  s/\.RESET_B(lite_rst_n)/.RESET_B(1'b1)/
}
