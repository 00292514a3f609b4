// Failure reports and reset sequencing shared by the reset checks.
package ctu_xcheck_pkg;

  localparam int SETTLE_CYCLES = 4;  // shortest reset that the ports allow
  localparam int MAX_REPORTS = 3;

  // FAILURES
  // Each kind of failure is reported a few times and counted throughout.
  int failures = 0;
  int reports [string];

  function automatic void fail(input string kind, input string text);
    failures++;
    reports[kind]++;
    if (reports[kind] <= MAX_REPORTS)
      $error("%s: %s", kind, text);
  endfunction

  function automatic void verdict(input string level, input string summary);
    if (failures == 0) begin
      $display("XCHECK PASS %s: %s", level, summary);
      return;
    end
    foreach (reports[kind])
      $display("%s: %0d", kind, reports[kind]);
    $display("XCHECK FAIL %s: %0d failures", level, failures);
  endfunction

  // RESETS
  // +x_reset=core or +x_reset=ring releases that reset to X in place of 1,
  // which the check must catch.
  function automatic logic released(input string reset);
    string name;
    if ($value$plusargs("x_reset=%s", name) && name == reset)
      return 1'bx;
    return 1'b1;
  endfunction

  // The checks of a domain start once its reset has acted. The reset is
  // released at a falling edge, away from the edge that samples it.
  task automatic hold_reset(ref logic clk, ref logic rst_n, ref bit checked, input int cycles, input string name);
    repeat (SETTLE_CYCLES) @(posedge clk);
    checked = 1;
    repeat (cycles - SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = released(name);
  endtask

endpackage
