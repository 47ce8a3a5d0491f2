Inputs of `scripts/clock_power.py`, written by hand. `netlist.v` is a small `brx` with the five clock muxes, a core trunk, tap, leaf buffer, dummy load and one flip-flop behind scan_clk's input buffer. `good` has a row for every instance and is read without error; `missing_row` lacks the leaf buffer's row and `no_column` lacks the total_w column, and the script must stop on both.
