// Scan flush: shifts a pseudo-random pattern through every chain and checks
// that it leaves after exactly the chain's flop count, with one inversion per
// flop. The flops of each chain are counted from the stitch report given by
// +scan_report, with a hardened block's segment counted at the length of its
// own chain in +segment_report. Their sum must equal +scan_flops, the number
// of scan flops in the netlists under test.
`timescale 1ns/10ps
module scan_flush #(
  parameter int CHAINS     = 4,
  parameter int MAX_LENGTH = 8192,
  parameter int TAIL       = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  localparam int CYCLES = MAX_LENGTH + TAIL;

  int   lengths [CHAINS];
  logic pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // Position of text in line, or -1
  function automatic int find(string line, string text);
    for (int i = 0; i + text.len() <= line.len(); i++)
      if (line.substr(i, i + text.len() - 1) == text)
        return i;
    return -1;
  endfunction

  // Lengths of the chains of a report, and the length each header states
  task automatic read_report(input string path, input int segment_lengths [],
                             output int counted [$], output int stated [$]);
    int    file;
    string line;
    int    chain;
    int    at;
    int    index;
    int    length;

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("scan flush: can't open %s", path);
      $finish;
    end
    chain = -1;
    while ($fgets(line, file) > 0) begin
      at = find(line, "/scan_in[");
      if (find(line, "chain ") == 0) begin
        chain++;
        counted.push_back(0);
        length = 0;
        void'($sscanf(line.substr(find(line, " length ") + 8, line.len() - 1), "%d", length));
        stated.push_back(length);
      end else if (chain < 0) begin
        continue;
      end else if (at >= 0) begin
        void'($sscanf(line.substr(at + 9, line.len() - 1), "%d", index));
        if (index >= segment_lengths.size()) begin
          $error("scan flush: %s names segment chain %0d, which %0d chains lack", path, index,
                 segment_lengths.size());
          errors++;
        end else begin
          counted[chain] += segment_lengths[index];
        end
      end else if (find(line, "  ") == 0) begin
        counted[chain]++;
      end
    end
    $fclose(file);
  endtask

  // Expected lengths
  initial begin
    string path;
    string segment_path;
    int    flops;
    int    total;
    int    segment_lengths [];
    int    counted [$];
    int    stated [$];
    int    segment_counted [$];
    int    segment_stated [$];

    errors = 0;
    done   = 1'b0;
    if (!$value$plusargs("scan_report=%s", path) || !$value$plusargs("scan_flops=%d", flops)) begin
      $error("scan flush: +scan_report and +scan_flops are required");
      $finish;
    end
    if ($value$plusargs("segment_report=%s", segment_path)) begin
      read_report(segment_path, segment_lengths, segment_counted, segment_stated);
      segment_lengths = new[segment_counted.size()];
      foreach (segment_counted[i])
        segment_lengths[i] = segment_counted[i];
    end
    read_report(path, segment_lengths, counted, stated);

    if (counted.size() != CHAINS) begin
      $error("scan flush: %s has %0d chains, the design %0d", path, counted.size(), CHAINS);
      $finish;
    end
    total = 0;
    foreach (counted[chain]) begin
      lengths[chain] = counted[chain];
      total += counted[chain];
      if (counted[chain] < 1 || counted[chain] > MAX_LENGTH) begin
        $error("scan flush: chain %0d holds %0d flops, outside 1 to %0d", chain, counted[chain], MAX_LENGTH);
        $finish;
      end
      // A stale header only means that a segment's length has changed since the stitch.
      if (stated[chain] != counted[chain])
        $warning("scan flush: chain %0d holds %0d flops, its report header says %0d", chain,
                 counted[chain], stated[chain]);
    end
    if (total != flops) begin
      $error("scan flush: the chains hold %0d flops, the netlists %0d", total, flops);
      errors++;
    end
  end

  // Pattern, a 31-bit LFSR a chain
  initial begin
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234567 + 31'(chain) * 31'h0357_9BDF;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  // Shift
  // Inputs change and outputs are sampled on the falling edge, away from the
  // edge that shifts.
  initial begin
    scan_in = '0;
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    done = 1'b1;
  end

  // Output of a chain of the given length, sampled after shift edge cycle
  function automatic logic expected(int chain, int length, int cycle);
    return pattern[chain][cycle - length + 1] ^ logic'(length % 2);
  endfunction

  function automatic bit passes_at(int chain, int length);
    for (int cycle = length - 1; cycle < CYCLES; cycle++)
      if (observed[chain][cycle] !== expected(chain, length, cycle))
        return 0;
    return 1;
  endfunction

  task automatic check_chain(int chain);
    int length;
    int first;
    length = lengths[chain];
    if (passes_at(chain, length)) begin
      $display("scan flush: chain %0d passes, %0d flops", chain, length);
      return;
    end

    errors++;
    first = -1;
    for (int cycle = length - 1; cycle < CYCLES && first < 0; cycle++)
      if (observed[chain][cycle] !== expected(chain, length, cycle))
        first = cycle;
    $error("scan flush: chain %0d fails at shift %0d (out %b, expected %b)", chain, first,
           observed[chain][first], expected(chain, length, first));

    // The length that the pattern does come out at, if any
    for (int other = 1; other < CYCLES - TAIL / 2; other++)
      if (passes_at(chain, other)) begin
        $error("scan flush: chain %0d holds %0d flops, %0d expected", chain, other, length);
        return;
      end
    $error("scan flush: chain %0d passes no pattern at any length", chain);
  endtask

endmodule
