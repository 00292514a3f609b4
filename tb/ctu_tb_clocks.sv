// Clocks and watchdog of the testbenches.
`timescale 1ns / 1ps

module ctu_tb_clocks (
  output logic core_clk,
  output logic ring_clk
);

  real core_period;
  real ring_period;
  real ring_phase;
  real limit_us;
  real ring_slip;   // added once to the next low phase of the ring clock

  // The core period comes from +period_ns; +ring_phase_ns moves the ring
  // clock against the core clock from run to run.
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_period = 0.840;
    ring_period = 5.0;
    ring_phase = 0.0;
    ring_slip = 0.0;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    fork
      forever #(core_period / 2) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2) ring_clk = ~ring_clk;
          if (!ring_clk && ring_slip != 0.0) begin
            #(ring_slip);
            ring_slip = 0.0;
          end
        end
      end
    join_none
  end

  // WATCHDOG
  initial begin
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us", limit_us);
    $finish;
  end

endmodule
