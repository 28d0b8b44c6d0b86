# Javari-TSE top: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # twice the planned 25,000 at the top

[limits]
ir_drop_pct = 2.0                  # the top's share of 2.4% (3% at 1.25 times peak power)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]                   # SRAM power at full-rate access
fakeram_256x64 = 1.2
fakeram_256x128 = 2.0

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
period_ns = 5.0                    # 200 MHz, five shift phases 1.0 ns apart

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]    # hold, setup

[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["sc_*"]
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]            # the tester's strobe and drive, 40% of the test period
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_event"
max = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 26

[[goal]]                           # outline of four partitions at 62%, 511.056 x 232.47 um at RTL freeze, 1% for closure
figure = "die_area_um2"
max = 120000
