// ----------------------------------------------------------------------------
// window_probe.sv : prints the idle run's window, bound into lsa
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module window_probe;

  // The testbench opens its idle window with a mark of the case file and prints no figure for it.
  logic idle_window;

  assign idle_window = $root.lsa_tb.idle_window;

  always @(idle_window)
    if (idle_window === 1'b1)
      $display("WINDOW idle_from_ns %0d", $time);
    else if ($time > 0)
      $display("WINDOW idle_to_ns %0d", $time);

endmodule

bind lsa window_probe u_window_probe ();
