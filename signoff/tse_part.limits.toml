# Javari-TSE partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 140000                     # twice the planned 70,000 a partition

[limits]
ir_drop_pct = 0.4                  # the partition's share of 2.4% (3% at 1.25 times peak power)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]                   # SRAM power at full-rate access
fakeram_32x46 = 0.3
fakeram7_64x28 = 0.3
fakeram7_256x32 = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.66667                # 1.5 GHz

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0                    # 250 MHz

[[timing.clock]]
name = ["test_clk*"]
modes = ["shift", "capture"]
period_ns = 5.0                    # 200 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]    # hold, setup

[[goal]]                           # outline at 62% utilization, 111.024 x 189.81 um, from RTL freeze
figure = "die_area_um2"
max = 21100
