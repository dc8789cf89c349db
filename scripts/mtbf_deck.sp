* Synchronizer flop sampling one edge of $edge at $offset_s s from the clock
.lib $models $corner
.include $cells
.temp $temperature
.options reltol=$reltol abstol=1e-14 vntol=1e-7 method=gear

VDD vdd 0 $supply
VSS vss 0 0

* CLOCK
* The first rising edge loads the old value, and the second samples the edge under test.
VCLK clk 0 PWL($clock_pwl)

* DATA AND RESET
VD d 0 PWL($data_pwl)
VR reset_b 0 PWL($reset_pwl)

* FLOP AND LOAD
* Scan is off (SCE low, SCD low). The load stands for the second stage, the next scan input and the wire.
X1 q clk d reset_b 0 0 vdd vss $cell
CLOAD q 0 $load_f

.control
set num_threads=1
set wr_singlescale
set wr_vecnames
tran $step_s $stop_s 0 $step_s
wrdata $output v(q)
.endc
.end
