include = ["signoff/sinu_tsp.limits.toml", "signoff/power_sources.toml", "signoff/common.toml"]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/10_final.odb"
gds = "build/flow/10_final.gds"

# release 2.0: release 1.2's sign-off power (signoff-9) at 1.2's energy per cycle plus 10%, at 150 MHz
[[goal]]
figure = "power_mw"
max = 18.29

# top-level runs for close sorter keys, the coincidence unit's cycle test, a core reset in mid-traffic,
# a noisy step of one channel's dark level, a core reset during a walk SRAM write, a step of each
# channel in turn to a level that straddles LOW, full-rate pulses whose tails stay above LOW after the
# gate, held steps of the dark level up and down, noisy or with dips, full-rate pulses whose tails
# stay above LOW as long as legal traffic allows, with short and long gates, pulses less than 128
# samples apart that start after a run has ended, a pulse spaced from the last pulse start but not
# from a reload at a sample above LOW, and full-rate pulses of two heights whose tails move the baseline
[[extra_bench]]
top = "sinu_tsp_extra_tb"
files = ["tests/sinu_tsp_extra_tb.sv"]
plusargs = ["+test=close_times", "+test=cycle_edges", "+test=reset_reads", "+test=dark_step", "+test=walk_reset_edge",
            "+test=channel_steps", "+test=full_rate_tails", "+test=held_levels", "+test=long_tails",
            "+test=close_pulses", "+test=reload_spacing", "+test=mixed_heights"]

# The hand-off views that the chip reads are committed, and must equal those that make views writes
# from the final layout.
[[rebuilt]]
committed = "views/sinu_tsp.lef"
built = "build/views/sinu_tsp.lef"

[[rebuilt]]
committed = "views/sinu_tsp_slow.lib"
built = "build/views/sinu_tsp_slow.lib"

[[rebuilt]]
committed = "views/sinu_tsp_fast.lib"
built = "build/views/sinu_tsp_fast.lib"
