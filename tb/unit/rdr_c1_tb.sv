// C1 decoder unit testbench
module rdr_c1_tb;
  import rdr_gf_pkg::*;

  localparam int CODE_LENGTH = 140;
  localparam int PAYLOAD_LENGTH = 128;
  localparam int PARITY_LENGTH = 12;
  localparam int WORDS = 35;
  localparam int MAX_INTERVAL = 56;
  localparam int VARIANTS = 3;
  localparam int VARIANT_SYMS [VARIANTS] = '{3, 4, 8};

  typedef logic [CODE_LENGTH-1:0][7:0] codeword_t;

  typedef struct {
    codeword_t   received;
    codeword_t   pattern;
    int          errors;
    logic        near_other_codeword;
    logic [2:0]  tag;
    logic [95:0] syndromes;
  } record_t;

  logic clk;
  logic rst_n;

  // Clock and reset
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // Syndrome unit inputs
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic        in_abort = 1'b0;
  logic [31:0] in_data = '0;
  logic [2:0]  in_tag = '0;

  // Stage outputs
  logic        synd_valid;
  logic [2:0]  synd_tag;
  logic [95:0] synd;
  logic        synd_interval_valid;
  logic [7:0]  synd_interval;
  logic        kes_valid;
  logic [2:0]  kes_tag;
  logic [55:0] kes_lambda;
  logic [47:0] kes_omega;
  logic [3:0]  kes_degree;
  logic        kes_interval_valid;
  logic [7:0]  kes_interval;
  logic        err_valid [VARIANTS];
  logic [2:0]  err_tag [VARIANTS];
  logic [7:0]  err_index [VARIANTS];
  logic [7:0]  err_value [VARIANTS];
  logic        c1_done [VARIANTS];
  logic [2:0]  c1_tag [VARIANTS];
  logic        c1_ok [VARIANTS];
  logic [3:0]  c1_errors [VARIANTS];
  logic        chien_interval_valid [VARIANTS];
  logic [7:0]  chien_interval [VARIANTS];

  rdr_c1_synd u_synd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_abort      (in_abort),
    .in_data       (in_data),
    .in_tag        (in_tag),
    .synd_valid    (synd_valid),
    .synd_tag      (synd_tag),
    .synd          (synd),
    .interval_valid(synd_interval_valid),
    .interval      (synd_interval)
  );

  rdr_c1_kes u_kes (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .synd_valid    (synd_valid),
    .synd_tag      (synd_tag),
    .synd          (synd),
    .kes_valid     (kes_valid),
    .kes_tag       (kes_tag),
    .kes_lambda    (kes_lambda),
    .kes_omega     (kes_omega),
    .kes_degree    (kes_degree),
    .interval_valid(kes_interval_valid),
    .interval      (kes_interval)
  );

  // One Chien stage for each tested width, all fed by the same solver
  for (genvar v = 0; v < VARIANTS; v++) begin : g_variant
    rdr_c1_chien #(
      .C1_SYMS(VARIANT_SYMS[v])
    ) u_chien (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .kes_valid     (kes_valid),
      .kes_tag       (kes_tag),
      .kes_lambda    (kes_lambda),
      .kes_omega     (kes_omega),
      .kes_degree    (kes_degree),
      .err_valid     (err_valid[v]),
      .err_tag       (err_tag[v]),
      .err_index     (err_index[v]),
      .err_value     (err_value[v]),
      .c1_done       (c1_done[v]),
      .c1_tag        (c1_tag[v]),
      .c1_ok         (c1_ok[v]),
      .c1_errors     (c1_errors[v]),
      .interval_valid(chien_interval_valid[v]),
      .interval      (chien_interval[v])
    );
  end

  // Reference code
  logic [7:0] generator [PARITY_LENGTH+1];

  function automatic void build_generator();
    logic [7:0] root;
    for (int k = 0; k <= PARITY_LENGTH; k++) begin
      generator[k] = 8'h00;
    end
    generator[0] = 8'h01;
    for (int i = 0; i < PARITY_LENGTH; i++) begin
      root = gf_alpha_pow(i);
      for (int k = i + 1; k >= 1; k--) begin
        generator[k] = generator[k-1] ^ gf_mul(generator[k], root);
      end
      generator[0] = gf_mul(generator[0], root);
    end
  endfunction

  // Divide the payload by the generator and append the remainder
  function automatic codeword_t encode(input codeword_t payload);
    logic [7:0] remainder [PARITY_LENGTH];
    logic [7:0] feedback;
    codeword_t  word;
    for (int k = 0; k < PARITY_LENGTH; k++) begin
      remainder[k] = 8'h00;
    end
    word = payload;
    for (int i = 0; i < PAYLOAD_LENGTH; i++) begin
      feedback = payload[i] ^ remainder[PARITY_LENGTH-1];
      for (int k = PARITY_LENGTH - 1; k >= 1; k--) begin
        remainder[k] = remainder[k-1] ^ gf_mul(feedback, generator[k]);
      end
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    for (int m = 0; m < PARITY_LENGTH; m++) begin
      word[PAYLOAD_LENGTH + m] = remainder[PARITY_LENGTH - 1 - m];
    end
    return word;
  endfunction

  function automatic logic [95:0] syndromes(input codeword_t word);
    logic [95:0] result;
    logic [7:0]  value;
    logic [7:0]  root;
    for (int j = 0; j < PARITY_LENGTH; j++) begin
      root = gf_alpha_pow(j);
      value = 8'h00;
      for (int i = 0; i < CODE_LENGTH; i++) begin
        value = gf_mul(value, root) ^ word[i];
      end
      result[8*j +: 8] = value;
    end
    return result;
  endfunction

  // Test state
  record_t records [$];
  int      sequence_number;
  int      synd_checked;
  int      kes_checked;
  int      chien_checked [VARIANTS];
  int      failures;
  int      synd_interval_max;
  int      kes_interval_max;
  int      chien_interval_max [VARIANTS];
  int      sent_by_errors [9];
  int      failed_by_errors [VARIANTS][9];
  int      miscorrected_by_errors [VARIANTS][9];
  int      corrected_words [VARIANTS];
  int      near_decoded [VARIANTS];

  codeword_t   found_pattern [VARIANTS];
  logic [255:0] found_mask [VARIANTS];
  int          found_count [VARIANTS];

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  function automatic codeword_t random_payload();
    codeword_t payload;
    payload = '0;
    for (int i = 0; i < PAYLOAD_LENGTH; i++) begin
      payload[i] = 8'($urandom);
    end
    return payload;
  endfunction

  // Make a record from a codeword and an error pattern
  function automatic record_t make_record(input codeword_t pattern);
    record_t   record;
    codeword_t word;
    word = encode(random_payload());
    record.received = word ^ pattern;
    record.pattern = pattern;
    record.errors = 0;
    for (int i = 0; i < CODE_LENGTH; i++) begin
      if (pattern[i] != 8'h00) begin
        record.errors++;
      end
    end
    record.near_other_codeword = 1'b0;
    record.tag = 3'(sequence_number);
    record.syndromes = syndromes(record.received);
    sequence_number++;
    return record;
  endfunction

  function automatic codeword_t random_pattern(input int errors);
    codeword_t pattern;
    int        placed;
    int        position;
    pattern = '0;
    placed = 0;
    while (placed < errors) begin
      position = $urandom_range(CODE_LENGTH - 1);
      if (pattern[position] == 8'h00) begin
        pattern[position] = 8'($urandom_range(255, 1));
        placed++;
      end
    end
    return pattern;
  endfunction

  function automatic codeword_t burst_pattern(input int first, input int length);
    codeword_t pattern;
    pattern = '0;
    for (int i = first; i < first + length; i++) begin
      pattern[i] = 8'($urandom_range(255, 1));
    end
    return pattern;
  endfunction

  // Take 7 of the 13 bytes of a minimum-weight codeword, so the received word is 6 bytes from another codeword
  function automatic codeword_t near_codeword_pattern();
    codeword_t payload;
    codeword_t other;
    codeword_t pattern;
    int        placed;
    int        position;
    payload = '0;
    payload[PAYLOAD_LENGTH-1] = 8'($urandom_range(255, 1));
    other = encode(payload);
    pattern = '0;
    placed = 0;
    while (placed < 7) begin
      position = $urandom_range(CODE_LENGTH - 1, PAYLOAD_LENGTH - 1);
      if (pattern[position] == 8'h00) begin
        pattern[position] = other[position];
        placed++;
      end
    end
    return pattern;
  endfunction

  // Drive one codeword, with idle cycles between words at the given percentage
  task automatic send(input record_t record, input int bubble_percent);
    records.push_back(record);
    sent_by_errors[record.errors]++;
    for (int w = 0; w < WORDS; w++) begin
      while ($urandom_range(99) < bubble_percent) begin
        in_valid = 1'b0;
        in_first = 1'b0;
        in_last = 1'b0;
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_first = (w == 0);
      in_last = (w == WORDS - 1);
      in_tag = (w == 0) ? record.tag : 3'($urandom);
      in_data = {record.received[4*w+3], record.received[4*w+2], record.received[4*w+1], record.received[4*w]};
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_data = 32'($urandom);
  endtask

  task automatic idle(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
    end
  endtask

  // Drive part of a codeword and drop it
  task automatic send_aborted(input int words);
    record_t record;
    record = make_record(random_pattern(2));
    for (int w = 0; w < words; w++) begin
      in_valid = 1'b1;
      in_first = (w == 0);
      in_last = 1'b0;
      in_tag = 3'($urandom);
      in_data = {record.received[4*w+3], record.received[4*w+2], record.received[4*w+1], record.received[4*w]};
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_abort = 1'b1;
    @(negedge clk);
    in_abort = 1'b0;
  endtask

  // Check the syndromes against the reference
  initial forever begin
    @(negedge clk);
    if (synd_valid) begin
      if (synd_checked >= records.size()) begin
        fail("syndromes without a codeword");
      end else begin
        if (synd !== records[synd_checked].syndromes) begin
          fail($sformatf("codeword %0d: syndromes %h, expected %h", synd_checked, synd, records[synd_checked].syndromes));
        end
        if (synd_tag !== records[synd_checked].tag) begin
          fail($sformatf("codeword %0d: syndrome tag %0d, expected %0d", synd_checked, synd_tag, records[synd_checked].tag));
        end
        synd_checked++;
      end
      if (!synd_interval_valid) begin
        fail("syndrome interval not valid with the syndromes");
      end
      if (int'(synd_interval) > synd_interval_max) begin
        synd_interval_max = int'(synd_interval);
      end
    end
  end

  // Check the locator degree where the errors are correctable
  initial forever begin
    @(negedge clk);
    if (kes_valid) begin
      if (kes_checked >= records.size()) begin
        fail("locator without a codeword");
      end else begin
        if ((records[kes_checked].errors <= 6) && (int'(kes_degree) != records[kes_checked].errors)) begin
          fail($sformatf("codeword %0d: locator degree %0d, expected %0d", kes_checked, kes_degree, records[kes_checked].errors));
        end
        if (kes_tag !== records[kes_checked].tag) begin
          fail($sformatf("codeword %0d: locator tag %0d", kes_checked, kes_tag));
        end
        kes_checked++;
      end
      if (!kes_interval_valid) begin
        fail("solver interval not valid with the locator");
      end
      if (int'(kes_interval) > kes_interval_max) begin
        kes_interval_max = int'(kes_interval);
      end
    end
  end

  // Collect each error list and check it at the end of the codeword
  initial forever begin
    record_t   record;
    codeword_t corrected;
    @(negedge clk);
    for (int v = 0; v < VARIANTS; v++) begin
      if (err_valid[v]) begin
        if (c1_done[v]) begin
          fail($sformatf("C1_SYMS %0d: error and done in one cycle", VARIANT_SYMS[v]));
        end
        if (chien_checked[v] >= records.size()) begin
          fail($sformatf("C1_SYMS %0d: error without a codeword", VARIANT_SYMS[v]));
        end else if (err_tag[v] !== records[chien_checked[v]].tag) begin
          fail($sformatf("C1_SYMS %0d: error tag %0d, expected %0d", VARIANT_SYMS[v], err_tag[v], records[chien_checked[v]].tag));
        end
        if (err_index[v] >= 8'(CODE_LENGTH)) begin
          fail($sformatf("C1_SYMS %0d: error index %0d", VARIANT_SYMS[v], err_index[v]));
        end else if (found_mask[v][err_index[v]]) begin
          fail($sformatf("C1_SYMS %0d: error index %0d reported twice", VARIANT_SYMS[v], err_index[v]));
        end else begin
          found_mask[v][err_index[v]] = 1'b1;
          found_pattern[v][err_index[v]] = err_value[v];
        end
        found_count[v]++;
      end

      if (c1_done[v]) begin
        if (chien_checked[v] >= records.size()) begin
          fail($sformatf("C1_SYMS %0d: result without a codeword", VARIANT_SYMS[v]));
        end else begin
          record = records[chien_checked[v]];
          if (c1_tag[v] !== record.tag) begin
            fail($sformatf("C1_SYMS %0d codeword %0d: tag %0d, expected %0d", VARIANT_SYMS[v], chien_checked[v], c1_tag[v], record.tag));
          end
          if (record.errors <= 6) begin
            if (!c1_ok[v]) begin
              fail($sformatf("C1_SYMS %0d codeword %0d: failed with %0d errors", VARIANT_SYMS[v], chien_checked[v], record.errors));
            end else if (int'(c1_errors[v]) != record.errors) begin
              fail($sformatf("C1_SYMS %0d codeword %0d: %0d errors reported, %0d injected", VARIANT_SYMS[v], chien_checked[v], c1_errors[v], record.errors));
            end
            if (found_count[v] != record.errors) begin
              fail($sformatf("C1_SYMS %0d codeword %0d: %0d errors listed, %0d injected", VARIANT_SYMS[v], chien_checked[v], found_count[v], record.errors));
            end
            if (found_pattern[v] != record.pattern) begin
              fail($sformatf("C1_SYMS %0d codeword %0d: wrong error list", VARIANT_SYMS[v], chien_checked[v]));
            end
            if (c1_ok[v] && (record.errors > 0)) begin
              corrected_words[v]++;
            end
          end else if (record.near_other_codeword & !c1_ok[v]) begin
            fail($sformatf("C1_SYMS %0d codeword %0d: failed 6 bytes from another codeword", VARIANT_SYMS[v], chien_checked[v]));
          end else if (c1_ok[v]) begin
            corrected = record.received ^ found_pattern[v];
            if (syndromes(corrected) != '0) begin
              fail($sformatf("C1_SYMS %0d codeword %0d: passed but the result is not a codeword", VARIANT_SYMS[v], chien_checked[v]));
            end
            if (found_count[v] != int'(c1_errors[v])) begin
              fail($sformatf("C1_SYMS %0d codeword %0d: %0d errors listed, %0d reported", VARIANT_SYMS[v], chien_checked[v], found_count[v], c1_errors[v]));
            end
            if (record.near_other_codeword) begin
              near_decoded[v]++;
            end else begin
              miscorrected_by_errors[v][record.errors]++;
            end
          end else begin
            if (found_count[v] != 0) begin
              fail($sformatf("C1_SYMS %0d codeword %0d: errors listed for a failed codeword", VARIANT_SYMS[v], chien_checked[v]));
            end
            failed_by_errors[v][record.errors]++;
          end
        end
        if (!chien_interval_valid[v]) begin
          fail($sformatf("C1_SYMS %0d: interval not valid with the result", VARIANT_SYMS[v]));
        end
        if (int'(chien_interval[v]) > chien_interval_max[v]) begin
          chien_interval_max[v] = int'(chien_interval[v]);
        end
        chien_checked[v]++;
        found_pattern[v] = '0;
        found_mask[v] = '0;
        found_count[v] = 0;
      end
    end
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("ERROR: timeout");
    $display("FAIL");
    $finish;
  end

  // Stimulus
  initial begin
    int      errors;
    record_t record;

    for (int v = 0; v < VARIANTS; v++) begin
      chien_checked[v] = 0;
      chien_interval_max[v] = 0;
      corrected_words[v] = 0;
      near_decoded[v] = 0;
      found_pattern[v] = '0;
      found_mask[v] = '0;
      found_count[v] = 0;
      for (int e = 0; e < 9; e++) begin
        failed_by_errors[v][e] = 0;
        miscorrected_by_errors[v][e] = 0;
      end
    end
    for (int e = 0; e < 9; e++) begin
      sent_by_errors[e] = 0;
    end

    sequence_number = 0;
    synd_checked = 0;
    kes_checked = 0;
    failures = 0;
    synd_interval_max = 0;
    kes_interval_max = 0;
    build_generator();
    if (syndromes(encode(random_payload())) != '0) begin
      fail("reference encoder gives a nonzero syndrome");
    end

    // Reset
    idle(5);
    rst_n = 1'b1;
    idle(3);

    // Correctable errors at the fragment rate
    $display("Random errors, 0 to 6 per codeword, 56-cycle spacing");
    for (int e = 0; e <= 6; e++) begin
      for (int n = 0; n < 200; n++) begin
        send(make_record(random_pattern(e)), 0);
        idle(MAX_INTERVAL - WORDS);
      end
    end

    // Bursts over every position and the first and last bytes
    $display("Error bursts at every offset");
    for (int first = 0; first <= CODE_LENGTH - 6; first++) begin
      send(make_record(burst_pattern(first, 6)), 0);
      idle(MAX_INTERVAL - WORDS);
    end
    for (int length = 1; length <= 6; length++) begin
      send(make_record(burst_pattern(0, length)), 0);
      idle(MAX_INTERVAL - WORDS);
      send(make_record(burst_pattern(CODE_LENGTH - length, length)), 0);
      idle(MAX_INTERVAL - WORDS);
      send(make_record(burst_pattern(PAYLOAD_LENGTH - length / 2, length)), 0);
      idle(MAX_INTERVAL - WORDS);
    end

    // Beyond the correction capability
    $display("Seven and eight errors per codeword");
    for (int n = 0; n < 2000; n++) begin
      send(make_record(random_pattern(7)), 0);
      idle(MAX_INTERVAL - WORDS);
    end
    for (int n = 0; n < 500; n++) begin
      send(make_record(random_pattern(8)), 0);
      idle(MAX_INTERVAL - WORDS);
    end

    // Seven errors that leave the word 6 bytes from another codeword must decode to that codeword
    for (int n = 0; n < 50; n++) begin
      record = make_record(near_codeword_pattern());
      record.near_other_codeword = 1'b1;
      send(record, 0);
      idle(MAX_INTERVAL - WORDS);
    end

    // Back-to-back pairs, then bursts of three at the fragment word rate
    $display("Back-to-back codewords");
    for (int n = 0; n < 100; n++) begin
      send(make_record(random_pattern($urandom_range(6))), 0);
      send(make_record(random_pattern($urandom_range(6))), 0);
      idle(2 * MAX_INTERVAL - 2 * WORDS);
    end
    $display("Bursts of three codewords at 37-cycle spacing");
    for (int n = 0; n < 100; n++) begin
      for (int m = 0; m < 3; m++) begin
        send(make_record(random_pattern(6)), 0);
        idle(37 - WORDS);
      end
      idle(3 * MAX_INTERVAL - 3 * 37);
    end

    // Idle words inside codewords, and dropped codewords
    $display("Idle cycles inside codewords and aborted codewords");
    for (int n = 0; n < 200; n++) begin
      send(make_record(random_pattern($urandom_range(6))), 20);
      idle($urandom_range(MAX_INTERVAL - WORDS));
    end
    for (int n = 0; n < 100; n++) begin
      send_aborted($urandom_range(WORDS - 1, 1));
      send(make_record(random_pattern($urandom_range(6))), 0);
      idle(MAX_INTERVAL - WORDS);
    end

    // Sustained mixed traffic at the fragment rate
    $display("Mixed traffic, 0 to 8 errors, 56-cycle spacing");
    for (int n = 0; n < 1000; n++) begin
      errors = $urandom_range(8);
      send(make_record(random_pattern(errors)), 0);
      idle(MAX_INTERVAL - WORDS);
    end

    // Drain and summarise
    idle(4 * MAX_INTERVAL);
    if (synd_checked != records.size()) begin
      fail($sformatf("%0d syndrome results for %0d codewords", synd_checked, records.size()));
    end
    if (kes_checked != records.size()) begin
      fail($sformatf("%0d locators for %0d codewords", kes_checked, records.size()));
    end
    for (int v = 0; v < VARIANTS; v++) begin
      if (chien_checked[v] != records.size()) begin
        fail($sformatf("C1_SYMS %0d: %0d results for %0d codewords", VARIANT_SYMS[v], chien_checked[v], records.size()));
      end
    end

    $display("Codewords sent: %0d", records.size());
    for (int e = 0; e < 9; e++) begin
      $display("  with %0d errors: %0d", e, sent_by_errors[e]);
    end
    $display("Largest interval, rdr_c1_synd: %0d cycles", synd_interval_max);
    $display("Largest interval, rdr_c1_kes: %0d cycles", kes_interval_max);
    for (int v = 0; v < VARIANTS; v++) begin
      $display("Largest interval, rdr_c1_chien C1_SYMS %0d: %0d cycles", VARIANT_SYMS[v], chien_interval_max[v]);
    end
    if ((synd_interval_max > MAX_INTERVAL) || (kes_interval_max > MAX_INTERVAL)) begin
      fail("a stage interval is above 56 cycles");
    end
    for (int v = 0; v < VARIANTS; v++) begin
      if (chien_interval_max[v] > MAX_INTERVAL) begin
        fail($sformatf("C1_SYMS %0d: interval above 56 cycles", VARIANT_SYMS[v]));
      end
      $display("C1_SYMS %0d: %0d codewords corrected", VARIANT_SYMS[v], corrected_words[v]);
      for (int e = 7; e <= 8; e++) begin
        $display("C1_SYMS %0d, %0d random errors: %0d failed, %0d miscorrected to another codeword",
                 VARIANT_SYMS[v], e, failed_by_errors[v][e], miscorrected_by_errors[v][e]);
      end
      $display("C1_SYMS %0d, 7 errors 6 bytes from another codeword: %0d decoded to that codeword", VARIANT_SYMS[v], near_decoded[v]);
    end

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("FAIL");
    end
    $finish;
  end

endmodule
