# sf_slice: limits from the Gerfalcon-SF specification
kind = "block"
kit = "asap7"

# planned size is about 22,000 cells; this ceiling is twice that
cells = 44000

[timing]
max_slew_ns = 0.120

# functional clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[limits]
# a slice's share of the 2% static drop; the top takes the other 1.6%
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0

# outline at RTL freeze: the 54% starting utilization gives a 178.4 x 89.4 um core; 2% above the frozen die
[[goal]]
figure = "die_area_um2"
max = 16900
