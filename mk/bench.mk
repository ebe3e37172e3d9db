# top-level testbench

.PHONY: bench bench-six

# every run of the bench through sign-off, on the RTL
bench:
	signoff run signoff/hrb_top.toml -j 4 --only design,bench --out build/signoff/bench

# the workload run with six banks, built directly with Verilator
bench-six:
	tb/bench_six.sh
