source $::env(DINT_ROOT)/flow/padding.tcl

# Lower layers lose more capacity to the cells' pins and the macros' edges. The placer must not see
# these figures, or it spreads cells as though every layer were full, so they are set here.
# GRT_LAYER_ADJUSTMENT gives met1 to met4 in order, separated by commas or spaces. From 0.45, 0.35,
# 0.10 and 0.10 to these, the overflow of place6 after 30 iterations fell from 246 to 12
# (runs/grt6.rst).
set adjustments {0.40 0.30 0.05 0.05}
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)] && $::env(GRT_LAYER_ADJUSTMENT) ne ""} {
  set adjustments [lsearch -all -inline -not -exact [split $::env(GRT_LAYER_ADJUSTMENT) ", "] {}]
}
if {[llength $adjustments] != 4} {
  error "GRT_LAYER_ADJUSTMENT needs four figures, for met1 to met4: $adjustments"
}
foreach layer {met1 met2 met3 met4} adjustment $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "dint global routing adjustments met1 to met4: $adjustments"

# Clock nets go on met3 and met4. On met1 and met2, whose wires have over five times the
# resistance, the window's gated branches came out 0.5 ns late after routing (route12), and with
# the same clock tree global routing ended at -2.44 ns against -0.88 ns with clocks on met3 and met4,
# both free of overflow (runs place13 and place13c). At the density of run place6 the same limit
# had left 1,019 overflows (runs/grt6.rst).
# GRT_CLOCK_LAYERS (min-max) sets other layers.
set clock_layers met3-met4
if {[info exists ::env(GRT_CLOCK_LAYERS)] && $::env(GRT_CLOCK_LAYERS) ne ""} {
  set clock_layers $::env(GRT_CLOCK_LAYERS)
}
set_routing_layers -clock $clock_layers
puts "dint clock nets on $clock_layers"
