// Release 4.0's march check bound into release 3.0's engine
// Release 3.0's engine has no march check of its own, and its RTL and
// netlists stay as released, so its bench gets the check in the simulator
// only, by this bind. The ports are the same signals that release 4.0's
// engine wires to its own instance.
bind siso_engine siso_march_check u_march_check_bound (
  .clk(clk),
  .rst_n(rst_n),
  .start(bist_start),
  .busy(bist_busy),
  .store_men(st_bist_men),
  .store_wen(st_bist_wen),
  .store_ren(st_bist_ren)
);
