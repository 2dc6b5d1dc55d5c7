// Scan test rule checker
`timescale 1ns/1ps
module iona_scan_rule #(
  parameter LEVEL = "iona_lane",
  parameter int CORE_PERIOD_PS = 8470,
  parameter int STEADY_CYCLES = 3
) (
  input  logic       clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [4:0] scan_clk,
  output int         violations
);

  realtime scan_en_changed = 0.0;
  realtime clk_rose = -1.0;

  initial violations = 0;

  task automatic violation(input string message);
    violations = violations + 1;
    $display("scan-rule %s: ERROR at %0.3f ns: %s", LEVEL, $realtime, message);
  endtask

  // Track scan_en changes
  always @(scan_en) begin
    scan_en_changed = $realtime;
    if (scan_mode === 1'b1 && clk_rose == $realtime) begin
      violation("scan_en changed on the capture edge of clk");
    end
  end

  // Check each capture pulse
  // The capture constraints give scan_en a multicycle path of three core cycles, so the tester must hold
  // scan_en low and steady for three clk periods before each clk pulse in scan mode.
  always @(posedge clk) begin
    clk_rose = $realtime;
    if (scan_mode === 1'b1) begin
      int steady_ps;
      steady_ps = $rtoi(($realtime - scan_en_changed) * 1000.0 + 0.5);
      if (scan_en !== 1'b0) begin
        violation("clk pulse while scan_en is not low");
      end else if (steady_ps < STEADY_CYCLES * CORE_PERIOD_PS) begin
        violation($sformatf("scan_en steady for %0d ps before the capture edge, the rule asks for %0d (%0d clk periods)",
                            steady_ps, STEADY_CYCLES * CORE_PERIOD_PS, STEADY_CYCLES));
      end else begin
        $display("scan-rule %s: capture edge at %0.3f ns, scan_en steady for %0d ps", LEVEL, $realtime, steady_ps);
      end
    end
  end

  // Check each shift edge
  for (genvar phase = 0; phase < 5; phase++) begin : g_phase
    always @(posedge scan_clk[phase]) begin
      if (scan_mode === 1'b1 && (scan_en !== 1'b1 || clk !== 1'b0)) begin
        violation($sformatf("scan_clk[%0d] edge with scan_en %b and clk %b, shifting needs 1 and 0", phase, scan_en, clk));
      end
    end
  end

endmodule
