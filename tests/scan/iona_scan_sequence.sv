// Scan flush, capture and random-fill sequence
`timescale 1ns/1ps
module iona_scan_sequence #(
  parameter LEVEL = "iona_lane",
  parameter int CHAINS = 6
) (
  output logic              clk,
  output logic              scan_mode,
  output logic              scan_en,
  output logic [4:0]        scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  int                rule_violations,
  output logic              recording
);

  localparam int HISTORY = 16384;
  localparam int PATTERN_BITS = 32;
  localparam int TRAIL_BITS = 16;
  localparam real CORE_PERIOD = 8.47;
  localparam int REPORT_LIMIT = 4;

  logic [CHAINS-1:0] sent [0:HISTORY-1];
  logic [CHAINS-1:0] seen [0:HISTORY-1];
  int                cycle = 0;
  int                seed = 1;
  int                expected_length [CHAINS];
  logic              inverted [CHAINS];
  int                measured_length [CHAINS];
  int                flush_errors [CHAINS];
  int                capture_unknown [CHAINS];
  int                capture_changed [CHAINS];
  int                fill_errors [CHAINS];
  int                fill_bits [CHAINS];
  int                longest = 0;
  bit                bad_scan_en = 0;
  int                failures = 0;

  initial begin
    clk = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk = '0;
    scan_in = '0;
    recording = 1'b0;
  end

  // End each phase pulse half a shift period after its rising edge
  for (genvar phase = 0; phase < 5; phase++) begin : g_phase
    always @(posedge scan_clk[phase]) begin
      #20.0;
      scan_clk[phase] = 1'b0;
    end
  end

  // Shift one bit into every chain
  // The phases rise 8 ns apart in phase order, so the last flops of each chain (phase 0) shift first and
  // the first flops (phase 4) last. The chain outputs are read before the phase 0 edge.
  task automatic shift(input logic [CHAINS-1:0] data);
    if (cycle >= HISTORY) begin
      $display("scan-sim %s: ERROR history of %0d shift cycles exhausted", LEVEL, HISTORY);
      $finish(1);
    end
    if ($isunknown(data)) begin
      $display("scan-sim %s: ERROR shift cycle %0d sends an unknown bit, %b", LEVEL, cycle, data);
      failures = failures + 1;
    end
    seen[cycle] = scan_out;
    sent[cycle] = data;
    scan_in = data;
    #4.0 scan_clk[0] = 1'b1;
    #8.0 scan_clk[1] = 1'b1;
    #8.0 scan_clk[2] = 1'b1;
    #8.0 scan_clk[3] = 1'b1;
    #8.0 scan_clk[4] = 1'b1;
    #4.0;
    cycle = cycle + 1;
    if (cycle % 250 == 0) begin
      $display("scan-sim %s: %0d shift cycles done", LEVEL, cycle);
      $fflush();
    end
  endtask

  // One random bit for every chain, from as many 32-bit draws as the chains need
  function automatic logic [CHAINS-1:0] random_word();
    logic [((CHAINS + 31) / 32) * 32 - 1:0] words;
    for (int draw = 0; draw < (CHAINS + 31) / 32; draw++) begin
      words[draw * 32 +: 32] = $random(seed);
    end
    return words[CHAINS-1:0];
  endfunction

  // Read the chain lengths traced from the netlist
  task automatic read_lengths();
    string path;
    int file;
    int count;
    int status;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("scan-sim %s: ERROR no +lengths file given", LEVEL);
      $finish(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan-sim %s: ERROR cannot open %s", LEVEL, path);
      $finish(1);
    end
    status = $fscanf(file, "%d", count);
    if (status != 1 || count != CHAINS) begin
      $display("scan-sim %s: ERROR %s lists %0d chains, the netlist has %0d scan ports", LEVEL, path, count, CHAINS);
      $finish(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inversions;
      status = $fscanf(file, "%d %d", length, inversions);
      if (status != 2 || length <= 0) begin
        $display("scan-sim %s: ERROR bad entry for chain %0d in %s", LEVEL, chain, path);
        $finish(1);
      end
      expected_length[chain] = length;
      inverted[chain] = inversions[0];
      if (length > longest) longest = length;
    end
    $fclose(file);
    $display("scan-sim %s: %0d chains from the netlist, longest %0d flops", LEVEL, CHAINS, longest);
    $fflush();
  endtask

  // Flush a marker and a pattern through every chain and measure its length
  task automatic flush();
    int zeros;
    int start;
    int window;
    int done;
    logic [CHAINS-1:0] stream [0:HISTORY-1];

    zeros = longest + TRAIL_BITS;
    window = 2 * longest + PATTERN_BITS + 64;
    $display("scan-sim %s: flush, %0d cycles of zeros, then a marker and %0d alternating bits watched for up to %0d cycles",
             LEVEL, zeros, PATTERN_BITS, window);
    $fflush();
    for (int index = 0; index < zeros; index++) begin
      shift('0);
    end

    // Apply the marker and pattern, and keep shifting until every chain has shown its whole pattern
    start = cycle;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = -1;
      flush_errors[chain] = 0;
    end
    // Loop without break, because Icarus ignores a break after a delay inside an automatic task
    done = 0;
    for (int index = 0; index < window && done < CHAINS; index++) begin
      logic bit_value;
      bit_value = (index == 0) ? 1'b1 : (index <= PATTERN_BITS) ? index[0] : 1'b0;
      stream[index] = {CHAINS{bit_value}};
      shift(stream[index]);
      done = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        value = seen[cycle - 1][chain] ^ inverted[chain];
        if (measured_length[chain] < 0 && value === 1'b1) begin
          measured_length[chain] = index;
        end
        if (measured_length[chain] >= 0 && index >= measured_length[chain] + PATTERN_BITS + TRAIL_BITS) begin
          done = done + 1;
        end
      end
    end

    // Compare the whole output stream with the input delayed by the measured length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length[chain];
      if (length < 0) begin
        flush_errors[chain] = flush_errors[chain] + 1;
        $display("scan-sim %s: ERROR chain %0d: no marker on scan_out[%0d] within %0d cycles", LEVEL, chain, chain, cycle - start);
      end else if (length != expected_length[chain]) begin
        flush_errors[chain] = flush_errors[chain] + 1;
        $display("scan-sim %s: ERROR chain %0d: marker after %0d cycles, the netlist chain holds %0d flops",
                 LEVEL, chain, length, expected_length[chain]);
      end
      for (int index = 0; length >= 0 && index < length + PATTERN_BITS + TRAIL_BITS && start + index < cycle; index++) begin
        logic want;
        logic got;
        want = (index < length) ? 1'b0 : stream[index - length][chain];
        got = seen[start + index][chain] ^ inverted[chain];
        if (got !== want) begin
          flush_errors[chain] = flush_errors[chain] + 1;
          if (flush_errors[chain] <= REPORT_LIMIT) begin
            $display("scan-sim %s: ERROR chain %0d: flush cycle %0d gave %b, expected %b", LEVEL, chain, index, got, want);
          end
        end
      end
    end
  endtask

  // Pulse clk once with scan_en low, under the tester rule for scan_en
  task automatic capture();
    real steady;
    steady = bad_scan_en ? CORE_PERIOD : 3 * CORE_PERIOD;

    // Wait for the last shift pulses to end
    #24.0;
    if (bad_scan_en) begin
      $display("scan-sim %s: capture, scan_en low for only %0.2f ns before one clk pulse, against the rule", LEVEL, steady);
      $fflush();
    end else begin
      $display("scan-sim %s: capture, scan_en low for %0.2f ns before one clk pulse", LEVEL, steady);
      $fflush();
    end

    // Drop scan_en, pulse clk, and raise scan_en again before shifting resumes
    scan_en = 1'b0;
    #(steady) clk = 1'b1;
    #(CORE_PERIOD / 2) clk = 1'b0;
    #(CORE_PERIOD / 2) scan_en = 1'b1;
    #(3 * CORE_PERIOD);
  endtask

  // Load random data, capture once, and unload it while loading new random data
  task automatic capture_test();
    int unload;
    $display("scan-sim %s: loading %0d cycles of random data before capture", LEVEL, longest);
    $fflush();
    for (int index = 0; index < longest; index++) begin
      shift(random_word());
    end

    capture();

    // Unload, and check that no captured bit is unknown
    unload = cycle;
    $display("scan-sim %s: unloading %0d cycles after capture", LEVEL, longest);
    $fflush();
    for (int index = 0; index < longest; index++) begin
      shift(random_word());
    end

    // Count the unknown bits, and the bits that capture changed, which only show that clk reached the flops
    for (int chain = 0; chain < CHAINS; chain++) begin
      capture_unknown[chain] = 0;
      capture_changed[chain] = 0;
      for (int index = 0; index < longest; index++) begin
        logic got;
        got = seen[unload + index][chain];
        if (got !== 1'b0 && got !== 1'b1) begin
          capture_unknown[chain] = capture_unknown[chain] + 1;
          if (capture_unknown[chain] <= REPORT_LIMIT) begin
            $display("scan-sim %s: ERROR chain %0d: %b on scan_out[%0d] at unload cycle %0d, flop %0d from scan_in",
                     LEVEL, chain, got, chain, index, expected_length[chain] - 1 - index);
          end
        end else if (index < expected_length[chain]
                     && (got ^ inverted[chain]) !== sent[unload + index - expected_length[chain]][chain]) begin
          capture_changed[chain] = capture_changed[chain] + 1;
        end
      end
    end
  endtask

  // Shift random data through every chain twice its length, and compare every bit that leaves
  // The chains hold random data from the capture unload, so every cycle here is a random-fill shift.
  task automatic random_fill();
    int start;
    int cycles;
    start = cycle;
    cycles = 2 * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fill_errors[chain] = 0;
      fill_bits[chain] = 0;
    end
    $display("scan-sim %s: random fill, %0d shift cycles recorded from %0.1f ns", LEVEL, cycles, $realtime);
    $fflush();
    recording = 1'b1;
    for (int index = 0; index < cycles; index++) begin
      shift(random_word());
    end
    $display("scan-sim %s: recording ends at %0.1f ns", LEVEL, $realtime);
    $fflush();

    // Compare every bit that left with the bit that entered one chain length earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = start; index < cycle; index++) begin
        logic got;
        logic want;
        got = seen[index][chain] ^ inverted[chain];
        want = sent[index - expected_length[chain]][chain];
        fill_bits[chain] = fill_bits[chain] + 1;
        if (got !== want) begin
          fill_errors[chain] = fill_errors[chain] + 1;
          if (fill_errors[chain] <= REPORT_LIMIT) begin
            $display("scan-sim %s: ERROR chain %0d: random fill cycle %0d gave %b, expected %b", LEVEL, chain,
                     index - start, got, want);
          end
        end
      end
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("scan-sim %s: random seed %0d", LEVEL, seed);
    end
    bad_scan_en = $test$plusargs("bad_scan_en");
    read_lengths();
    #36.0;

    flush();
    capture_test();
    random_fill();

    // Report per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      string measured;
      pass = flush_errors[chain] == 0 && capture_unknown[chain] == 0 && fill_errors[chain] == 0;
      if (!pass) failures = failures + 1;
      if (measured_length[chain] < 0) begin
        measured = "none";
      end else begin
        measured = $sformatf("%0d", measured_length[chain]);
      end
      $display("scan-sim %s: chain %0d: length %s (netlist %0d), flush %0d errors, capture unload %0d unknown (%0d bits changed by capture), random fill %0d of %0d bits wrong, %s",
               LEVEL, chain, measured, expected_length[chain], flush_errors[chain], capture_unknown[chain],
               capture_changed[chain], fill_errors[chain], fill_bits[chain], pass ? "pass" : "FAIL");
    end
    if (rule_violations != 0) begin
      $display("scan-sim %s: ERROR %0d violations of the scan_en rule", LEVEL, rule_violations);
    end
    if (failures == 0 && rule_violations == 0) begin
      $display("scan-sim %s: %0d chains, PASS", LEVEL, CHAINS);
      $finish(0);
    end
    $display("scan-sim %s: %0d chains, %0d failing, %0d rule violations, FAIL", LEVEL, CHAINS, failures, rule_violations);
    $finish(1);
  end

endmodule
