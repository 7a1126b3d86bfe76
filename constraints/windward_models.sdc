# RESET PATHS IN THE TIMING MODELS
# Read after a mode's constraints when a timing model is written or read back, with model_mode set to the mode. A
# bound that ignores clock latency has no form in a Liberty model: the model counts every check from the clock pin,
# which credited the reset pins with the clock's insertion delay (up to 1.04 ns at slow). The models therefore leave
# out the reset paths that only such a bound times. Sign-off still times them in the block, and the integration
# notes give what the chip must meet at these pins.

if {$model_mode eq "func"} {
    # Both resets reach only the first stages of reset synchronizers, under the pin bound alone.
    set_false_path -from [get_ports {rst_n ring_rst_n}]
} elseif {$model_mode eq "shift"} {
    # Through the test_mode bypass the ring reset also reaches the first stage of the register file's synchronizer on
    # clk, under the bound between the clocks. Its paths on its own clock keep their arcs.
    set_false_path -from [get_ports ring_rst_n] -to [get_clocks clk]
} else {
    error "windward_models.sdc: no model mode $model_mode"
}
