`timescale 1ns/1ps

module woad_tpr_tb;

  localparam logic [63:0] PARAM_RESET = 64'h0002_0100_0000_0011;
  localparam logic [63:0] PARAM_MASK = 64'h003f_3f3f_01ff_03f3;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PARAM = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ERRORS = 8'h03;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h04;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h10;
  localparam logic [63:0] STATUS_STATE = 64'h7;
  localparam logic [63:0] STATUS_LOADED = 64'h70;
  localparam logic [63:0] STATUS_HELD = 64'h100;
  localparam logic [63:0] STATUS_SYNDROMES = 64'h200;
  localparam logic [63:0] STATUS_PENDING = 64'h1000;
  localparam logic [63:0] STATUS_DONE = 64'h1_0000;
  localparam logic [63:0] STATUS_FAIL = 64'h2_0000;
  localparam logic [63:0] ALL = '1;
  localparam int STATE_IDLE = 0;
  localparam int STATE_LOADING = 1;
  localparam int STATE_RUNNING = 2;
  localparam int STATE_DRAINING = 3;
  localparam int STATE_BIST = 4;
  localparam int BEATS = 2048;
  localparam int SET_BEATS = 512;
  localparam int BIST_OPERATIONS = 7680;
  localparam int BIST_BOUND = 12000;
  localparam int RESET_CYCLES = 8;
  localparam int CASES = 4;
  localparam int PASSES = 16;
  localparam int MAX_ERRORS = 40;
  localparam int SATURATING = 65540;

  // clock
  real period_ns = 0.943;
  real low_ns = 0.472;
  real high_ns = 0.471;
  logic clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    high_ns = period_ns - low_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // device under test
  logic rst_n = 1'b0;
  logic rc_in_valid = 1'b0;
  logic [63:0] rc_in_data = '0;
  logic rc_in_last = 1'b0;
  logic rc_out_ready = 1'b0;
  logic bm_tvalid = 1'b0;
  logic [63:0] bm_tdata = '0;
  logic bm_tlast = 1'b0;
  logic bm_tuser = 1'b0;
  logic tst_mode = 1'b0;
  logic tst_scan_en = 1'b0;
  logic [15:0] tst_scan_in = '0;
  logic tst_bist_start = 1'b0;
  wire rc_in_ready;
  wire rc_out_valid;
  wire [63:0] rc_out_data;
  wire rc_out_last;
  wire bm_tready;
  wire [15:0] tst_scan_out;
  wire tst_bist_done;
  wire tst_bist_fail;

  woad_tpr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rc_in_valid    (rc_in_valid),
    .rc_in_ready    (rc_in_ready),
    .rc_in_data     (rc_in_data),
    .rc_in_last     (rc_in_last),
    .rc_out_valid   (rc_out_valid),
    .rc_out_ready   (rc_out_ready),
    .rc_out_data    (rc_out_data),
    .rc_out_last    (rc_out_last),
    .bm_tvalid      (bm_tvalid),
    .bm_tready      (bm_tready),
    .bm_tdata       (bm_tdata),
    .bm_tlast       (bm_tlast),
    .bm_tuser       (bm_tuser),
    .tst_mode       (tst_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (tst_scan_in),
    .tst_scan_out   (tst_scan_out),
    .tst_bist_start (tst_bist_start),
    .tst_bist_done  (tst_bist_done),
    .tst_bist_fail  (tst_bist_fail)
  );

  class Bench;

    // port values
    logic rst_n = 1'b0;
    logic rst_n_request = 1'b0;
    logic bist_pin_request = 1'b0;
    logic rc_in_valid = 1'b0;
    logic [63:0] rc_in_data = '0;
    logic rc_in_last = 1'b0;
    logic rc_out_ready = 1'b0;
    logic bm_tvalid = 1'b0;
    logic [63:0] bm_tdata = '0;
    logic bm_tlast = 1'b0;
    logic bm_tuser = 1'b0;
    logic tst_bist_start = 1'b0;
    logic tst_mode = 1'b0;
    logic rc_in_ready = 1'b0;
    logic rc_out_valid = 1'b0;
    logic [63:0] rc_out_data = '0;
    logic rc_out_last = 1'b0;
    logic bm_tready = 1'b0;
    logic [15:0] tst_scan_out = '0;
    logic tst_bist_done = 1'b0;
    logic tst_bist_fail = 1'b0;
    longint cycle = 0;
    longint pin_cycle = -1;
    real period_ns = 0.943;
    event tick;

    // run state
    string test_name = "";
    int seed = 1;
    int errors = 0;
    longint watchdog_cycles = 100000;
    logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;
    logic header_noise = 1'b0;

    function void fail(input string message);
      errors++;
      if (errors <= MAX_ERRORS) $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (errors == MAX_ERRORS) begin
        $display("BENCH FAIL: test %s stopped after %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    function void abort(input string message);
      fail(message);
      $display("BENCH FAIL: test %s stopped with %0d errors", test_name, errors);
      $finish;
    endfunction

    function logic [63:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int random_below(input int limit);
      logic [63:0] word;
      word = random_word();
      return int'(word[62:32] % limit);
    endfunction

    // cases
    int case_count = 0;
    string case_names [CASES];
    logic [63:0] case_param [CASES];
    logic [63:0] case_llr [CASES][3][BEATS];
    logic [63:0] case_prior [CASES][3][BEATS];
    logic [63:0] case_syn [CASES][2*SET_BEATS];
    logic [63:0] beat_words [0:BEATS-1];
    logic [63:0] syn_words [0:2*SET_BEATS-1];
    logic [63:0] list_words [0:63];

    function logic is_hex_word(input string line);
      byte character;
      if (line.len() != 16) return 1'b0;
      for (int i = 0; i < 16; i++) begin
        character = line.getc(i);
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f"))) return 1'b0;
      end
      return 1'b1;
    endfunction

    // every line is checked before $readmemh, so a short or malformed file stops the run
    function void count_hex_lines(input string path, output int lines);
      int fd;
      int code;
      string line;
      lines = 0;
      fd = $fopen(path, "r");
      if (fd == 0) abort({"cannot open ", path});
      forever begin
        code = $fgets(line, fd);
        if (code == 0) break;
        while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r")) begin
          line = line.substr(0, line.len() - 2);
        end
        if (!is_hex_word(line)) abort($sformatf("%s line %0d is not 16 lower-case hex digits", path, lines + 1));
        lines++;
      end
      $fclose(fd);
    endfunction

    function void require_lines(input string path, input int expected);
      int lines;
      count_hex_lines(path, lines);
      if (lines != expected) abort($sformatf("%s has %0d lines, expected %0d", path, lines, expected));
    endfunction

    function int find_case(input string name);
      for (int i = 0; i < case_count; i++) begin
        if (case_names[i] == name) return i;
      end
      return -1;
    endfunction

    function void load_case(input string name, output int index);
      string folder;
      index = find_case(name);
      if (index >= 0) return;
      if (case_count == CASES) abort("too many cases in one run");
      index = case_count;
      case_count++;
      case_names[index] = name;
      folder = {"tests/cases/", name, "/"};
      require_lines({folder, "param.hex"}, 1);
      $readmemh({folder, "param.hex"}, list_words, 0, 0);
      case_param[index] = list_words[0];
      require_lines({folder, "syn.hex"}, 2 * SET_BEATS);
      $readmemh({folder, "syn.hex"}, syn_words);
      for (int q = 0; q < 2 * SET_BEATS; q++) case_syn[index][q] = syn_words[q];
      for (int f = 0; f < 3; f++) begin
        require_lines({folder, $sformatf("llr%0d.hex", f)}, BEATS);
        $readmemh({folder, $sformatf("llr%0d.hex", f)}, beat_words);
        for (int b = 0; b < BEATS; b++) case_llr[index][f][b] = beat_words[b];
        require_lines({folder, $sformatf("prior%0d.hex", f)}, BEATS);
        $readmemh({folder, $sformatf("prior%0d.hex", f)}, beat_words);
        for (int b = 0; b < BEATS; b++) case_prior[index][f][b] = beat_words[b];
      end
      $display("bench: case %s PARAM %016h", name, case_param[index]);
    endfunction

    function void load_list(input string path, output int count);
      count_hex_lines(path, count);
      if (count < 1 || count > 64) abort($sformatf("%s has %0d lines, expected 1 to 64", path, count));
      $readmemh(path, list_words, 0, count - 1);
    endfunction

    function int field_n(input logic [63:0] param);
      return int'(param[1:0]);
    endfunction

    function int field_iterations(input logic [63:0] param);
      return int'(param[7:4]);
    endfunction

    function int field_sector(input logic [63:0] param, input int slot);
      if (slot == 0) return int'(param[37:32]);
      if (slot == 1) return int'(param[45:40]);
      return int'(param[53:48]);
    endfunction

    function logic [63:0] prior_header(input logic [63:0] param, input int slot);
      logic [63:0] header;
      header = 64'h8100_0000_0000_0000;
      header[13:8] = 6'(field_sector(param, slot));
      header[1:0] = 2'(slot);
      return header;
    endfunction

    // ingress and syndrome sources
    typedef struct packed {
      logic [63:0] data;
      logic last;
      logic user;
      logic stream;
      int gap;
      int packet;
      int index;
    } beat_t;

    beat_t rcin_queue [$];
    beat_t rcin_beat = '0;
    logic rcin_presenting = 1'b0;
    logic rcin_fire = 1'b0;
    logic rcin_wait_loaded = 1'b0;
    int rcin_wait = 0;
    int rcin_random = 0;
    logic rcin_stream = 1'b0;
    longint rcin_pushed = 0;
    longint rcin_taken = 0;

    beat_t bm_queue [$];
    beat_t bm_beat = '0;
    logic bm_presenting = 1'b0;
    logic bm_fire = 1'b0;
    logic bm_wait_loaded = 1'b0;
    int bm_wait = 0;
    int bm_random = 0;
    longint bm_pushed = 0;
    longint bm_taken = 0;

    int packet_count = 0;
    longint packet_head_cycle [int];
    longint packet_first_cycle [int];
    longint packet_last_cycle [int];

    // egress sink and expectations
    int out_random = 0;
    logic out_force_low = 1'b0;
    int out_stall = 0;
    logic out_prev_valid = 1'b0;
    logic out_prev_ready = 1'b0;
    logic out_prev_last = 1'b0;
    logic [63:0] out_prev_data = '0;
    int out_state = 0;
    int out_beat = 0;
    int out_entry = 0;
    int out_sequence = 0;
    int out_packet_errors = 0;
    int out_first_error_beat = 0;
    logic [63:0] out_first_error_data = '0;

    int prior_queue [$];
    int prior_count = 0;
    int prior_case [int];
    int prior_slot [int];
    int prior_pass [int];
    logic [63:0] prior_head [int];
    logic prior_initial [int];
    logic prior_final [int];

    logic pass_done [PASSES];
    longint pass_first_cycle [PASSES];
    longint pass_end_cycle [PASSES];
    int pass_llr_packet [PASSES];
    int pass_syn_packet [PASSES];
    int pass_slot_beats [PASSES][3];
    int pass_slot_sequence [PASSES][3];

    int response_queue [$];
    int response_count = 0;
    logic [63:0] response_head [int];
    logic [63:0] response_value [int];
    logic [63:0] response_mask [int];
    string response_label [int];
    logic [63:0] response_data [int];
    int response_sequence [int];

    // reset, BIST and hold monitors
    longint reset_cycle = -1000;
    longint checks_from = 64'h7fff_ffff_ffff_ffff;
    logic done_prev = 1'b0;
    longint done_rise_cycle = -1;
    longint done_fall_cycle = -1;
    int done_rises = 0;
    logic bist_fails = 1'b0;
    logic bist_next_fails = 1'b0;
    logic hold_rc_on = 1'b0;
    longint hold_rc_mark = 0;
    logic hold_bm_on = 1'b0;
    longint hold_bm_mark = 0;
    string hold_label = "";

    function logic checks_on();
      return cycle >= checks_from;
    endfunction

    function logic in_reset();
      return cycle >= reset_cycle && cycle <= reset_cycle + RESET_CYCLES + 2;
    endfunction

    function logic in_reset_low();
      return cycle >= reset_cycle + 3 && cycle <= reset_cycle + RESET_CYCLES + 2;
    endfunction

    function void egress_beat(input logic [63:0] data, input logic last);
      int entry;
      int pass;
      int slot;
      logic [63:0] expected;
      case (out_state)
        0: begin
          out_sequence++;
          if (data[63:56] == 8'h81) begin
            if (last) fail($sformatf("prior header %016h carries rc_out_last", data));
            if (prior_queue.size() == 0) begin
              fail($sformatf("unexpected prior packet, header %016h", data));
              out_state = last ? 0 : 3;
            end else begin
              entry = prior_queue.pop_front();
              if (data !== prior_head[entry]) begin
                fail($sformatf("prior header %016h, expected %016h (pass %0d slot %0d)", data, prior_head[entry], prior_pass[entry], prior_slot[entry]));
              end
              pass_slot_sequence[prior_pass[entry]][prior_slot[entry]] = out_sequence;
              out_entry = entry;
              out_beat = 0;
              out_packet_errors = 0;
              out_state = last ? 0 : 1;
            end
          end else if (data[63:56] == 8'h83) begin
            if (last) fail($sformatf("response header %016h carries rc_out_last", data));
            if (response_queue.size() == 0) begin
              fail($sformatf("unexpected configuration response, header %016h", data));
              out_state = last ? 0 : 3;
            end else begin
              entry = response_queue.pop_front();
              if (data !== response_head[entry]) begin
                fail($sformatf("%s: response header %016h, expected %016h", response_label[entry], data, response_head[entry]));
              end
              response_sequence[entry] = out_sequence;
              out_entry = entry;
              out_state = last ? 0 : 2;
            end
          end else begin
            fail($sformatf("egress packet of unknown type, header %016h", data));
            out_state = last ? 0 : 3;
          end
        end
        1: begin
          entry = out_entry;
          pass = prior_pass[entry];
          slot = prior_slot[entry];
          expected = case_prior[prior_case[entry]][slot][out_beat];
          if (out_beat == 0 && prior_initial[entry]) pass_first_cycle[pass] = cycle;
          if (data !== expected) begin
            if (out_packet_errors == 0) begin
              out_first_error_beat = out_beat;
              out_first_error_data = data;
            end
            out_packet_errors++;
          end
          pass_slot_beats[pass][slot]++;
          if (last || out_beat == BEATS - 1) begin
            if (out_beat != BEATS - 1) begin
              fail($sformatf("pass %0d slot %0d: prior packet ends after %0d payload beats", pass, slot, out_beat + 1));
            end else if (!last) begin
              fail($sformatf("pass %0d slot %0d: rc_out_last low on payload beat %0d", pass, slot, out_beat));
            end
            if (out_packet_errors > 0) begin
              fail($sformatf("pass %0d (%s) slot %0d: %0d of %0d prior beats differ, first at beat %0d: %016h, expected %016h",
                             pass, case_names[prior_case[entry]], slot, out_packet_errors, out_beat + 1, out_first_error_beat,
                             out_first_error_data, case_prior[prior_case[entry]][slot][out_first_error_beat]));
            end
            if (prior_final[entry]) begin
              pass_done[pass] = 1'b1;
              pass_end_cycle[pass] = cycle;
            end
            out_state = last ? 0 : 3;
          end
          out_beat++;
        end
        2: begin
          entry = out_entry;
          if (!last) fail($sformatf("%s: response payload without rc_out_last", response_label[entry]));
          if ((data & response_mask[entry]) !== (response_value[entry] & response_mask[entry])) begin
            fail($sformatf("%s: read %016h, expected %016h (mask %016h)", response_label[entry], data, response_value[entry], response_mask[entry]));
          end
          response_data[entry] = data;
          out_state = last ? 0 : 3;
        end
        default: begin
          if (last) out_state = 0;
        end
      endcase
    endfunction

    function void rcin_accepted(input beat_t beat);
      rcin_taken++;
      if (beat.packet != 0) begin
        if (beat.index == 0) packet_head_cycle[beat.packet] = cycle;
        if (beat.index == 1) packet_first_cycle[beat.packet] = cycle;
        if (beat.last) packet_last_cycle[beat.packet] = cycle;
      end
      if (beat.stream && beat.index == 2) rcin_stream = 1'b1;
      if (beat.last) rcin_stream = 1'b0;
    endfunction

    function void bm_accepted(input beat_t beat);
      bm_taken++;
      if (beat.packet != 0) begin
        if (beat.index == 0) packet_head_cycle[beat.packet] = cycle;
        if (beat.last) packet_last_cycle[beat.packet] = cycle;
      end
    endfunction

    function int source_gap(input int mode, input int index);
      if (mode == 0) return 0;
      if (index == 0) return (random_below(3) == 0) ? random_below(40) : 0;
      return (random_below(8) == 0) ? 1 + random_below(6) : 0;
    endfunction

    function void monitor_outputs();
      if (!checks_on()) return;
      if ($isunknown({rc_in_ready, bm_tready, rc_out_valid, tst_bist_done, tst_bist_fail, tst_scan_out})) begin
        fail("unknown value on a control output");
      end
      if (rc_out_valid === 1'b1 && $isunknown({rc_out_data, rc_out_last})) fail("unknown value on rc_out_data or rc_out_last");
      if (in_reset_low()) begin
        if (rc_in_ready !== 1'b0 || bm_tready !== 1'b0 || rc_out_valid !== 1'b0 || tst_bist_done !== 1'b0 || tst_bist_fail !== 1'b0) begin
          fail($sformatf("output high %0d cycles after rst_n fell: rc_in_ready %b bm_tready %b rc_out_valid %b tst_bist_done %b tst_bist_fail %b",
                         cycle - reset_cycle, rc_in_ready, bm_tready, rc_out_valid, tst_bist_done, tst_bist_fail));
        end
      end
      if (!in_reset()) begin
        if (tst_bist_fail !== (bist_fails && tst_bist_done === 1'b1)) begin
          fail($sformatf("tst_bist_fail %b with tst_bist_done %b, expected %b", tst_bist_fail, tst_bist_done, bist_fails && tst_bist_done === 1'b1));
        end
        if (rcin_stream && rc_in_ready !== 1'b1) fail("rc_in_ready low inside the payload of an LLR packet");
        if (hold_rc_on && rcin_taken - hold_rc_mark > 2) begin
          fail($sformatf("%s: %0d beats taken on rc_in while the packet must wait at its header", hold_label, rcin_taken - hold_rc_mark));
          hold_rc_on = 1'b0;
        end
        if (hold_bm_on && bm_taken > hold_bm_mark) begin
          fail($sformatf("%s: syndrome beat taken while bm_tready must be low", hold_label));
          hold_bm_on = 1'b0;
        end
        if (out_prev_valid && !out_prev_ready) begin
          if (rc_out_valid !== 1'b1 || rc_out_data !== out_prev_data || rc_out_last !== out_prev_last) begin
            fail("rc_out beat changed or withdrawn while rc_out_ready was low");
          end
        end
        if (tst_bist_done === 1'b1 && !done_prev) begin
          done_rise_cycle = cycle;
          done_rises++;
        end
        if (tst_bist_done === 1'b0 && done_prev) begin
          done_fall_cycle = cycle;
          bist_fails = bist_next_fails;
          bist_next_fails = 1'b0;
        end
      end
      done_prev = (tst_bist_done === 1'b1);
    endfunction

    function void drive_rc_in();
      if (rcin_fire) begin
        rcin_presenting = 1'b0;
        rcin_wait_loaded = 1'b0;
      end
      if (!rcin_presenting && rcin_queue.size() > 0) begin
        if (!rcin_wait_loaded) begin
          rcin_wait = rcin_queue[0].gap + source_gap(rcin_random, rcin_queue[0].index);
          rcin_wait_loaded = 1'b1;
        end
        if (rcin_wait > 0) begin
          rcin_wait--;
        end else begin
          rcin_beat = rcin_queue.pop_front();
          rcin_presenting = 1'b1;
        end
      end
      rc_in_valid = rcin_presenting;
      if (rcin_presenting) begin
        rc_in_data = rcin_beat.data;
        rc_in_last = rcin_beat.last;
      end else if (rcin_random != 0) begin
        rc_in_data = random_word();
        rc_in_last = rc_in_data[7];
      end else begin
        rc_in_data = '0;
        rc_in_last = 1'b0;
      end
      rcin_fire = rcin_presenting && rc_in_ready === 1'b1;
      if (rcin_fire && !in_reset()) rcin_accepted(rcin_beat);
    endfunction

    function void drive_bm();
      if (bm_fire) begin
        bm_presenting = 1'b0;
        bm_wait_loaded = 1'b0;
      end
      if (!bm_presenting && bm_queue.size() > 0) begin
        if (!bm_wait_loaded) begin
          bm_wait = bm_queue[0].gap + source_gap(bm_random, bm_queue[0].index);
          bm_wait_loaded = 1'b1;
        end
        if (bm_wait > 0) begin
          bm_wait--;
        end else begin
          bm_beat = bm_queue.pop_front();
          bm_presenting = 1'b1;
        end
      end
      bm_tvalid = bm_presenting;
      if (bm_presenting) begin
        bm_tdata = bm_beat.data;
        bm_tlast = bm_beat.last;
        bm_tuser = bm_beat.user;
      end else if (bm_random != 0) begin
        bm_tdata = random_word();
        bm_tlast = bm_tdata[9];
        bm_tuser = bm_tdata[3];
      end else begin
        bm_tdata = '0;
        bm_tlast = 1'b0;
        bm_tuser = 1'b0;
      end
      bm_fire = bm_presenting && bm_tready === 1'b1;
      if (bm_fire && !in_reset()) bm_accepted(bm_beat);
    endfunction

    function void drive_rc_out();
      logic ready;
      if (out_force_low) begin
        ready = 1'b0;
      end else if (out_random == 0) begin
        ready = 1'b1;
      end else if (out_stall > 0) begin
        out_stall--;
        ready = 1'b0;
      end else if (random_below(8) == 0) begin
        out_stall = (random_below(16) == 0) ? 50 + random_below(250) : random_below(10);
        ready = 1'b0;
      end else begin
        ready = 1'b1;
      end
      rc_out_ready = ready;
      if (checks_on() && !in_reset() && ready && rc_out_valid === 1'b1) egress_beat(rc_out_data, rc_out_last);
      out_prev_valid = (rc_out_valid === 1'b1) && checks_on() && !in_reset();
      out_prev_ready = ready;
      out_prev_data = rc_out_data;
      out_prev_last = rc_out_last;
    endfunction

    // called at every falling edge, once the ports have been sampled
    function void clock_step();
      if (rst_n_request != rst_n) begin
        rst_n = rst_n_request;
        if (!rst_n) begin
          reset_cycle = cycle;
          if (checks_from > cycle + 3) checks_from = cycle + 3;
          flush();
        end
      end
      if (bist_pin_request && !tst_bist_start) pin_cycle = cycle;
      tst_bist_start = bist_pin_request;
      monitor_outputs();
      drive_rc_in();
      drive_bm();
      drive_rc_out();
    endfunction

    // stimulus
    function int new_packet();
      packet_count++;
      return packet_count;
    endfunction

    function logic [63:0] noise(input int low);
      logic [63:0] bits;
      if (!header_noise) return '0;
      bits = random_word();
      bits[63:56] = '0;
      return bits & ~((64'h1 << low) - 64'h1);
    endfunction

    function void push_rc(input logic [63:0] data, input logic last, input int gap, input int packet, input int index, input logic stream);
      beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.user = 1'b0;
      beat.stream = stream;
      beat.gap = gap;
      beat.packet = packet;
      beat.index = index;
      rcin_queue.push_back(beat);
      rcin_pushed++;
    endfunction

    function void push_bm(input logic [63:0] data, input logic last, input logic user, input int gap, input int packet, input int index);
      beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.user = user;
      beat.stream = 1'b0;
      beat.gap = gap;
      beat.packet = packet;
      beat.index = index;
      bm_queue.push_back(beat);
      bm_pushed++;
    endfunction

    function int send_packet(input logic [63:0] header, input int payload, input logic [63:0] fill);
      int packet;
      packet = new_packet();
      push_rc(header, payload == 0, 0, packet, 0, 1'b0);
      for (int b = 1; b <= payload; b++) push_rc(fill ^ 64'(b), b == payload, 0, packet, b, 1'b0);
      return packet;
    endfunction

    function int send_write(input logic [7:0] address, input logic [63:0] value);
      int packet;
      packet = new_packet();
      push_rc({8'h02, 48'h0, address} | noise(8), 1'b0, 0, packet, 0, 1'b0);
      push_rc(value, 1'b1, 0, packet, 1, 1'b0);
      return packet;
    endfunction

    function int send_bist();
      int packet;
      packet = new_packet();
      push_rc(64'h0400_0000_0000_0000 | noise(0), 1'b1, 0, packet, 0, 1'b0);
      return packet;
    endfunction

    function int send_read(input logic [7:0] address, input logic [63:0] value, input logic [63:0] mask, input logic error, input string label);
      int tag;
      int packet;
      packet = new_packet();
      push_rc({8'h03, 48'h0, address} | noise(8), 1'b1, 0, packet, 0, 1'b0);
      response_count++;
      tag = response_count;
      response_queue.push_back(tag);
      response_head[tag] = {8'h83, 47'h0, error, address};
      response_value[tag] = value;
      response_mask[tag] = mask;
      response_label[tag] = label;
      return tag;
    endfunction

    // mode 0 sends the slot's LLRs, mode 1 their complement
    function int send_llr(input int index, input int data_slot, input int header_slot, input int payload, input int mode, input logic active);
      int packet;
      logic [63:0] word;
      packet = new_packet();
      push_rc({8'h01, 54'h0, 2'(header_slot)} | noise(2), payload == 0, 0, packet, 0, 1'b0);
      for (int b = 0; b < payload; b++) begin
        word = case_llr[index][data_slot][b % BEATS];
        if (mode == 1) word = ~word;
        push_rc(word, b == payload - 1, 0, packet, b + 1, active);
      end
      return packet;
    endfunction

    // user_mode 1 flips bm_tuser halfway through the set; garbage sends random data
    function int send_set(input int index, input int set, input int beats, input int user_mode, input int gap, input logic garbage);
      int packet;
      logic [63:0] word;
      logic user;
      packet = new_packet();
      for (int q = 0; q < beats; q++) begin
        word = garbage ? random_word() : case_syn[index][set * SET_BEATS + (q % SET_BEATS)];
        user = 1'(set);
        if (user_mode == 1 && q >= beats / 2) user = ~user;
        push_bm(word, q == beats - 1, user, gap, packet, q);
      end
      return packet;
    endfunction

    // a set whose last beat is pushed later by close_set
    function int open_set(input int index, input int set);
      int packet;
      packet = new_packet();
      for (int q = 0; q < SET_BEATS - 1; q++) push_bm(case_syn[index][set * SET_BEATS + q], 1'b0, 1'(set), 0, packet, q);
      return packet;
    endfunction

    function void close_set(input int index, input int set, input int packet);
      push_bm(case_syn[index][set * SET_BEATS + SET_BEATS - 1], 1'b1, 1'(set), 0, packet, SET_BEATS - 1);
    endfunction

    task step();
      @(tick);
    endtask

    task wait_cycles(input int count);
      repeat (count) @(tick);
    endtask

    task wait_packet(input int packet, input int limit, input string what);
      int waited = 0;
      while (!packet_last_cycle.exists(packet)) begin
        @(tick);
        waited++;
        if (waited > limit) abort($sformatf("%s: packet not taken within %0d cycles", what, limit));
      end
    endtask

    task wait_response(input int tag);
      int waited = 0;
      while (!response_data.exists(tag)) begin
        @(tick);
        waited++;
        if (waited > 20000) abort($sformatf("%s: no response within 20000 cycles", response_label[tag]));
      end
    endtask

    task check_register(input logic [7:0] address, input logic [63:0] value, input logic [63:0] mask, input string label);
      int tag;
      tag = send_read(address, value, mask, 1'b0, label);
      wait_response(tag);
    endtask

    task read_register(input logic [7:0] address, output logic [63:0] value);
      int tag;
      tag = send_read(address, '0, '0, 1'b0, $sformatf("read of 0x%02h", address));
      wait_response(tag);
      value = response_data[tag];
    endtask

    task check_status(input int state, input logic [63:0] value, input logic [63:0] mask, input string label);
      check_register(ADDR_STATUS, value | 64'(state), mask, {"STATUS ", label});
    endtask

    task check_errors(input int bad, input int length, input int syndrome, input string label);
      check_register(ADDR_ERRORS, {16'h0, 16'(syndrome), 16'(length), 16'(bad)}, ALL, {"ERRORS ", label});
    endtask

    task wait_pass(input int pass, input int limit);
      int waited = 0;
      while (!pass_done[pass]) begin
        @(tick);
        waited++;
        if (waited > limit) abort($sformatf("pass %0d: last prior beat not seen within %0d cycles", pass, limit));
      end
    endtask

    task wait_bm_taken(input longint count, input int limit, input string what);
      int waited = 0;
      while (bm_taken < count) begin
        @(tick);
        waited++;
        if (waited > limit) abort($sformatf("%s: syndrome beats not taken within %0d cycles", what, limit));
      end
    endtask

    task wait_rc_taken(input longint count, input int limit, input string what);
      int waited = 0;
      while (rcin_taken < count) begin
        @(tick);
        waited++;
        if (waited > limit) abort($sformatf("%s: ingress beats not taken within %0d cycles", what, limit));
      end
    endtask

    task wait_prior_beats(input int pass, input int slot, input int beats, input int limit);
      int waited = 0;
      while (pass_slot_beats[pass][slot] < beats) begin
        @(tick);
        waited++;
        if (waited > limit) abort($sformatf("pass %0d slot %0d: %0d prior beats not seen within %0d cycles", pass, slot, beats, limit));
      end
    endtask

    task wait_done_rise(input int rises, input int limit, input string what);
      int waited = 0;
      while (done_rises < rises) begin
        @(tick);
        waited++;
        if (waited > limit) abort($sformatf("%s: tst_bist_done did not rise within %0d cycles", what, limit));
      end
    endtask

    function void expect_pass(input int index, input int pass);
      int entry;
      int slots;
      slots = field_n(case_param[index]);
      pass_done[pass] = 1'b0;
      pass_first_cycle[pass] = -1;
      pass_end_cycle[pass] = -1;
      for (int f = 0; f < 3; f++) begin
        pass_slot_beats[pass][f] = 0;
        pass_slot_sequence[pass][f] = -1;
      end
      for (int f = 0; f < slots; f++) begin
        prior_count++;
        entry = prior_count;
        prior_case[entry] = index;
        prior_slot[entry] = f;
        prior_pass[entry] = pass;
        prior_head[entry] = prior_header(case_param[index], f);
        prior_initial[entry] = (f == 0);
        prior_final[entry] = (f == slots - 1);
        prior_queue.push_back(entry);
      end
    endfunction

    // PARAM write and read-back, both syndrome sets, the LLR packets of the active slots in llr_order
    int llr_order [3] = '{0, 1, 2};

    function void send_pass(input int index, input int pass, input int syn_gap);
      int tag;
      int slots;
      slots = field_n(case_param[index]);
      for (int i = 0; i < slots; i++) begin
        if (llr_order[i] >= slots) abort($sformatf("LLR order sends inactive slot %0d", llr_order[i]));
      end
      void'(send_write(ADDR_PARAM, case_param[index]));
      tag = send_read(ADDR_PARAM, case_param[index] & PARAM_MASK, ALL, 1'b0, $sformatf("PARAM of pass %0d", pass));
      void'(send_set(index, 0, SET_BEATS, 0, syn_gap, 1'b0));
      pass_syn_packet[pass] = send_set(index, 1, SET_BEATS, 0, syn_gap, 1'b0);
      for (int i = 0; i < slots; i++) pass_llr_packet[pass] = send_llr(index, llr_order[i], llr_order[i], BEATS, 0, 1'b1);
      expect_pass(index, pass);
    endfunction

    // a PARAM write offered in LOADING is taken, so the next pass is offered only once STATUS shows RUNNING
    task wait_running(input int pass);
      logic [63:0] status;
      wait_packet(pass_llr_packet[pass], 30000, $sformatf("pass %0d LLRs", pass));
      wait_packet(pass_syn_packet[pass], 30000, $sformatf("pass %0d syndromes", pass));
      for (int tries = 0; tries < 20; tries++) begin
        read_register(ADDR_STATUS, status);
        if (status[2:0] == 3'(STATE_RUNNING)) return;
        wait_cycles(8);
      end
      abort($sformatf("pass %0d: STATUS never showed RUNNING", pass));
    endtask

    function longint pass_latency(input int pass);
      return pass_first_cycle[pass] - packet_last_cycle[pass_llr_packet[pass]];
    endfunction

    task run_pass(input int index, input int pass, input logic [63:0] status_after);
      int iterations;
      iterations = field_iterations(case_param[index]);
      send_pass(index, pass, 0);
      wait_pass(pass, 30000 + 3000 * iterations);
      $display("bench: pass %0d case %s done at cycle %0d, latency %0d cycles", pass, case_names[index], pass_end_cycle[pass], pass_latency(pass));
      check_status(STATE_IDLE, status_after, ALL, $sformatf("after pass %0d", pass));
    endtask

    // sources and expectations are dropped when rst_n falls
    function void flush();
      rcin_queue.delete();
      rcin_presenting = 1'b0;
      rcin_fire = 1'b0;
      rcin_wait_loaded = 1'b0;
      rcin_stream = 1'b0;
      rcin_pushed = rcin_taken;
      bm_queue.delete();
      bm_presenting = 1'b0;
      bm_fire = 1'b0;
      bm_wait_loaded = 1'b0;
      bm_pushed = bm_taken;
      prior_queue.delete();
      response_queue.delete();
      out_state = 0;
      hold_rc_on = 1'b0;
      hold_bm_on = 1'b0;
      bist_fails = 1'b0;
      bist_next_fails = 1'b0;
    endfunction

    // rst_n low for RESET_CYCLES rising edges; offer_rc 1 offers a PARAM read, 2 a BIST-start packet, and
    // offer_case >= 0 offers that case's set 0, all held from the fifth cycle of the reset
    task apply_reset(input int offer_rc, input int offer_case);
      longint start;
      int rc_packet;
      int bm_packet;
      if (rst_n) begin
        rst_n_request = 1'b0;
        step();
      end else begin
        reset_cycle = cycle;
        checks_from = cycle + 3;
      end
      start = reset_cycle;
      wait_cycles(4);
      rc_packet = 0;
      bm_packet = 0;
      if (offer_rc == 1) begin
        void'(send_read(ADDR_PARAM, PARAM_RESET, ALL, 1'b0, "PARAM after reset"));
        rc_packet = packet_count;
      end
      if (offer_rc == 2) rc_packet = send_bist();
      if (offer_case >= 0) bm_packet = send_set(offer_case, 0, SET_BEATS, 0, 0, 1'b0);
      while (cycle < start + RESET_CYCLES - 1) step();
      rst_n_request = 1'b1;
      while (cycle < start + RESET_CYCLES + 4) step();
      if (rc_packet != 0) begin
        if (!packet_head_cycle.exists(rc_packet) || packet_head_cycle[rc_packet] != start + RESET_CYCLES + 3) begin
          fail($sformatf("rc_in beat offered during reset not taken in the third cycle after rst_n rose (cycle %0d)", start + RESET_CYCLES + 3));
        end
      end
      if (bm_packet != 0) begin
        if (!packet_head_cycle.exists(bm_packet) || packet_head_cycle[bm_packet] != start + RESET_CYCLES + 3) begin
          fail($sformatf("bm_t beat offered during reset not taken in the third cycle after rst_n rose (cycle %0d)", start + RESET_CYCLES + 3));
        end
      end
    endtask

    task finish_run();
      int waited = 0;
      while (rcin_queue.size() > 0 || rcin_presenting || bm_queue.size() > 0 || bm_presenting ||
             prior_queue.size() > 0 || response_queue.size() > 0 || out_state != 0) begin
        @(tick);
        waited++;
        if (waited > 40000) abort("stimulus or expected egress packets still pending at the end of the run");
      end
      wait_cycles(64);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: test %s had %0d errors", test_name, errors);
      end
      $finish;
    endtask

    // tests
    task test_main();
      int index;
      int packets [3];
      longint latency;
      longint sector;
      longint longest;
      watchdog_cycles = 40000;
      apply_reset(1, -1);
      index = find_case("main");
      if (field_iterations(case_param[index]) != 1) abort("case main must run one iteration for prior_latency_cycles");
      wait_cycles(8);
      void'(send_write(ADDR_PARAM, case_param[index]));
      void'(send_read(ADDR_PARAM, case_param[index] & PARAM_MASK, ALL, 1'b0, "PARAM after write"));
      pass_syn_packet[1] = send_set(index, 0, SET_BEATS, 0, 0, 1'b0);
      pass_syn_packet[1] = send_set(index, 1, SET_BEATS, 0, 0, 1'b0);
      for (int f = 0; f < 3; f++) packets[f] = send_llr(index, f, f, BEATS, 0, 1'b1);
      pass_llr_packet[1] = packets[2];
      expect_pass(index, 1);
      wait_pass(1, 30000);
      if (packet_last_cycle[pass_syn_packet[1]] >= packet_last_cycle[packets[2]]) fail("syndromes not loaded before the last LLR beat");
      longest = 0;
      for (int f = 0; f < 3; f++) begin
        sector = packet_last_cycle[packets[f]] - packet_first_cycle[packets[f]] + 1;
        $display("bench: LLR packet of slot %0d took %0d cycles", f, sector);
        if (sector > longest) longest = sector;
      end
      latency = pass_latency(1);
      $display("FIGURE prior_latency_cycles %0d", latency);
      $display("FIGURE sector_cycles %0d", longest);
      check_status(STATE_IDLE, '0, ALL, "after the pass");
      check_errors(0, 0, 0, "after the pass");
    endtask

    task test_iterations();
      int one;
      int many;
      int iterations;
      longint latency_one;
      longint latency_many;
      longint per_iteration;
      watchdog_cycles = 130000;
      apply_reset(1, -1);
      one = find_case("adjacent1");
      many = find_case("adjacent3");
      iterations = field_iterations(case_param[many]);
      if (field_iterations(case_param[one]) != 1 || iterations < 2) abort("adjacent1 must run one iteration and adjacent3 more");
      if ((case_param[one] & ~64'hf0) != (case_param[many] & ~64'hf0)) abort("adjacent1 and adjacent3 differ beyond the iteration count");
      run_pass(one, 1, '0);
      run_pass(many, 2, '0);
      latency_one = pass_latency(1);
      latency_many = pass_latency(2);
      per_iteration = (2 * (latency_many - latency_one) + iterations - 1) / (2 * (iterations - 1));
      $display("bench: latency %0d cycles at 1 iteration, %0d at %0d iterations", latency_one, latency_many, iterations);
      $display("FIGURE iteration_cycles %0d", per_iteration);
      check_errors(0, 0, 0, "after both passes");

      // set-1 offsets just below slot 0's, and offsets 2 and 126: other start words of set 0
      run_pass(find_case("reverse3"), 3, '0);
      run_pass(find_case("wrap2"), 4, '0);
      check_errors(0, 0, 0, "after the offset passes");
    endtask

    task test_slots();
      int index;
      watchdog_cycles = 60000;
      apply_reset(1, -1);
      index = find_case("one_slot");
      run_pass(index, 1, '0);
      index = find_case("two_slots");
      run_pass(index, 2, '0);
      index = find_case("equal_offsets");
      run_pass(index, 3, '0);
      check_errors(0, 0, 0, "after the passes");
    endtask

    task test_edges();
      int index;
      watchdog_cycles = 70000;
      apply_reset(1, -1);
      index = find_case("k0");
      run_pass(index, 1, '0);
      index = find_case("edges");
      llr_order = '{2, 1, 0};
      run_pass(index, 2, '0);
      index = find_case("beta0");
      llr_order = '{1, 0, 2};
      run_pass(index, 3, '0);
      llr_order = '{0, 1, 2};
      check_errors(0, 0, 0, "after the passes");
    endtask

    task test_stalls();
      int first;
      int second;
      watchdog_cycles = 100000;
      apply_reset(1, -1);
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
      void'(random_word());
      first = find_case("noisy");
      second = find_case("second");
      rcin_random = 1;
      bm_random = 1;
      out_random = 1;
      header_noise = 1'b1;
      send_pass(first, 1, 0);
      wait_running(1);
      send_pass(second, 2, 0);
      wait_pass(1, 60000);
      $display("bench: pass 1 done at cycle %0d", pass_end_cycle[1]);
      wait_pass(2, 60000);
      $display("bench: pass 2 done at cycle %0d", pass_end_cycle[2]);
      check_status(STATE_IDLE, '0, ALL, "after both passes");
      check_errors(0, 0, 0, "after both passes");
    endtask

    task test_longstall();
      int first;
      int second;
      longint bm_mark;
      watchdog_cycles = 60000;
      apply_reset(1, -1);
      first = find_case("main");
      second = find_case("second");
      send_pass(first, 1, 0);
      wait_prior_beats(1, 0, 100, 30000);
      out_force_low = 1'b1;
      hold_label = "next pass during the egress stall";
      hold_rc_mark = rcin_pushed;
      hold_rc_on = 1'b1;
      bm_mark = bm_taken;
      hold_bm_mark = bm_mark;
      hold_bm_on = 1'b1;
      send_pass(second, 2, 0);
      wait_cycles(6500);
      if (pass_slot_beats[1][0] > 101) fail("prior beats taken while rc_out_ready was low");
      out_force_low = 1'b0;
      wait_pass(1, 20000);
      hold_rc_on = 1'b0;
      hold_bm_on = 1'b0;
      if (bm_taken != bm_mark) fail("the next pass's syndromes were taken before the pass ended");
      wait_pass(2, 30000);
      $display("bench: pass 1 done at cycle %0d, pass 2 at %0d", pass_end_cycle[1], pass_end_cycle[2]);
      check_status(STATE_IDLE, '0, ALL, "after both passes");
      check_errors(0, 0, 0, "after both passes");
    endtask

    task test_errors();
      int index;
      int count;
      int bad;
      int length;
      int syndrome;
      int packet;
      logic [63:0] param;
      watchdog_cycles = 300000;
      apply_reset(1, -1);
      index = find_case("second");
      bad = 0;
      length = 0;
      syndrome = 0;
      check_errors(0, 0, 0, "after reset");

      // unknown types
      void'(send_packet(64'h0000_0000_0000_0001, 0, 64'h0));
      void'(send_packet(64'h0500_0000_0000_0000, 2, 64'h1234));
      void'(send_packet(64'h8300_0000_0000_0001, 1, 64'h5678));
      bad += 3;
      check_errors(bad, length, syndrome, "after unknown packet types");

      // wrong lengths
      void'(send_packet(64'h0200_0000_0000_0001, 0, 64'h0));
      void'(send_packet(64'h0200_0000_0000_0001, 2, 64'h0028_1103_0005_0113));
      void'(send_packet(64'h0300_0000_0000_0001, 1, 64'h0));
      void'(send_packet(64'h0300_0000_0000_0002, 2, 64'h0));
      void'(send_packet(64'h0400_0000_0000_0000, 1, 64'h0));
      bad += 5;
      check_errors(bad, length, syndrome, "after wrong-length packets");
      check_status(STATE_IDLE, '0, ALL, "after a wrong-length BIST start");
      check_register(ADDR_PARAM, PARAM_RESET, ALL, "PARAM after a wrong-length write");

      // read-only and unmapped registers
      void'(send_write(ADDR_ID, 64'hffff_ffff_ffff_ffff));
      void'(send_write(ADDR_STATUS, 64'h0000_0000_0000_0003));
      void'(send_write(ADDR_BIST_FAIL, 64'h0000_0000_0007_ffff));
      void'(send_write(ADDR_BIST_RESULT, 64'h0000_0000_0000_01ff));
      void'(send_write(8'h05, 64'h1));
      void'(send_write(8'h0f, 64'h1));
      void'(send_write(8'h14, 64'h1));
      void'(send_write(8'hff, 64'h1));
      bad += 8;
      void'(send_read(8'h05, '0, ALL, 1'b1, "read of unmapped 0x05"));
      void'(send_read(8'h0f, '0, ALL, 1'b1, "read of unmapped 0x0f"));
      void'(send_read(8'h14, '0, ALL, 1'b1, "read of unmapped 0x14"));
      void'(send_read(8'h80, '0, ALL, 1'b1, "read of unmapped 0x80"));
      bad += 4;
      check_errors(bad, length, syndrome, "after read-only and unmapped accesses");
      check_register(ADDR_ID, 64'h0000_0000_7470_0100, 64'hffff_ffff_ffff_ff00, "ID after a write");
      check_status(STATE_IDLE, '0, ALL, "after a write to STATUS");
      check_register(ADDR_BIST_FAIL, '0, ALL, "BIST_FAIL after a write");
      check_register(ADDR_BIST_RESULT, '0, ALL, "BIST_RESULT0 after a write");
      check_register(ADDR_PARAM, PARAM_RESET, ALL, "PARAM after unmapped writes");

      // legal edge values are taken
      load_list("tests/cases/params_good_edge.hex", count);
      for (int i = 0; i < count; i++) begin
        param = list_words[i];
        void'(send_write(ADDR_PARAM, param));
        check_register(ADDR_PARAM, param & PARAM_MASK, ALL, $sformatf("PARAM after legal edge value %016h", param));
      end
      check_errors(bad, length, syndrome, "after legal edge values");

      // out-of-range parameters are bad packets
      void'(send_write(ADDR_PARAM, PARAM_RESET));
      load_list("tests/cases/params_bad.hex", count);
      for (int i = 0; i < count; i++) begin
        param = list_words[i];
        void'(send_write(ADDR_PARAM, param));
        bad++;
        check_register(ADDR_PARAM, PARAM_RESET, ALL, $sformatf("PARAM after out-of-range value %016h", param));
      end
      check_errors(bad, length, syndrome, "after out-of-range parameters");

      // LLR packets of inactive slots, with n = 1
      void'(send_llr(index, 1, 1, BEATS, 0, 1'b0));
      void'(send_llr(index, 0, 3, 10, 0, 1'b0));
      bad += 2;
      check_errors(bad, length, syndrome, "after LLR packets of inactive slots");
      check_status(STATE_IDLE, '0, ALL, "after LLR packets of inactive slots");

      // LLR packets of the wrong length
      void'(send_llr(index, 0, 0, BEATS, 0, 1'b1));
      check_status(STATE_LOADING, 64'h10, STATUS_STATE | STATUS_LOADED, "after a whole LLR packet");
      void'(send_llr(index, 0, 0, 100, 0, 1'b1));
      length++;
      check_status(STATE_LOADING, 64'h00, STATUS_STATE | STATUS_LOADED, "after a short LLR packet");
      void'(send_llr(index, 0, 0, BEATS, 0, 1'b1));
      void'(send_llr(index, 0, 0, 0, 0, 1'b1));
      length++;
      check_status(STATE_LOADING, 64'h00, STATUS_STATE | STATUS_LOADED, "after a header-only LLR packet");
      void'(send_llr(index, 0, 0, BEATS + 1, 0, 1'b1));
      length++;
      check_status(STATE_LOADING, 64'h00, STATUS_STATE | STATUS_LOADED, "after a long LLR packet");
      check_errors(bad, length, syndrome, "after wrong-length LLR packets");

      // syndrome sets
      packet = send_set(index, 0, SET_BEATS, 0, 0, 1'b0);
      wait_packet(packet, 3000, "set 0");
      check_status(STATE_LOADING, STATUS_HELD, STATUS_STATE | STATUS_HELD | STATUS_SYNDROMES, "after a correct set 0");
      packet = send_set(index, 1, SET_BEATS - 1, 0, 0, 1'b0);
      wait_packet(packet, 3000, "short set 1");
      syndrome++;
      check_status(STATE_LOADING, '0, STATUS_STATE | STATUS_HELD | STATUS_SYNDROMES, "after a set 1 with bm_tlast early");
      packet = send_set(index, 1, SET_BEATS, 0, 0, 1'b0);
      wait_packet(packet, 3000, "lone set 1");
      syndrome++;
      check_status(STATE_LOADING, '0, STATUS_STATE | STATUS_HELD | STATUS_SYNDROMES, "after a set 1 without set 0");
      packet = send_set(index, 0, SET_BEATS + 1, 0, 0, 1'b0);
      wait_packet(packet, 3000, "long set 0");
      syndrome++;
      check_status(STATE_LOADING, '0, STATUS_STATE | STATUS_HELD | STATUS_SYNDROMES, "after a set 0 with bm_tlast late");
      packet = send_set(index, 0, SET_BEATS, 1, 0, 1'b0);
      wait_packet(packet, 3000, "set with changing bm_tuser");
      syndrome++;
      check_status(STATE_LOADING, '0, STATUS_STATE | STATUS_HELD | STATUS_SYNDROMES, "after a set with changing bm_tuser");
      check_errors(bad, length, syndrome, "after bad syndrome sets");

      // one-beat syndrome sets on bm_t, and unknown and header-only LLR packets in turn on rc_in, saturate all three counters
      for (int i = 0; i < SATURATING; i++) begin
        push_bm(random_word(), 1'b1, 1'b0, 0, 0, 0);
        push_rc({8'(5 + i % 251), 56'h0}, 1'b1, 0, 0, 0, 1'b0);
        push_rc({8'h01, 56'h0}, 1'b1, 0, 0, 0, 1'b0);
      end
      wait_rc_taken(rcin_pushed, 5 * SATURATING, "packets that saturate the counters");
      wait_bm_taken(bm_pushed, 4 * SATURATING, "syndrome sets that saturate the counter");
      check_errors(16'hffff, 16'hffff, 16'hffff, "after saturation");
      check_status(STATE_LOADING, '0, STATUS_STATE | STATUS_LOADED | STATUS_HELD | STATUS_SYNDROMES, "after saturation");

      // clear the counters
      void'(send_write(ADDR_ERRORS, 64'h0000_5a5a_5a5a_5a5a));
      check_errors(0, 0, 0, "after a write");

      // a correct pass; its first set 0 is replaced by the second
      void'(send_write(ADDR_PARAM, case_param[index]));
      void'(send_read(ADDR_PARAM, case_param[index] & PARAM_MASK, ALL, 1'b0, "PARAM of the correct pass"));
      void'(send_set(index, 0, SET_BEATS, 0, 0, 1'b1));
      void'(send_set(index, 0, SET_BEATS, 0, 0, 1'b0));
      void'(send_set(index, 1, SET_BEATS, 0, 0, 1'b0));
      for (int f = 0; f < field_n(case_param[index]); f++) pass_llr_packet[1] = send_llr(index, f, f, BEATS, 0, 1'b1);
      expect_pass(index, 1);
      wait_pass(1, 30000);
      $display("bench: correct pass done at cycle %0d", pass_end_cycle[1]);
      check_status(STATE_IDLE, '0, ALL, "after the correct pass");
      check_errors(0, 0, 0, "after the correct pass");
    endtask

    task test_overlap();
      int first;
      int second;
      int packet;
      int syn_packet;
      int tag;
      int rises;
      longint bm_mark;
      logic [63:0] param;
      logic [63:0] other;
      watchdog_cycles = 90000;
      apply_reset(1, -1);
      first = find_case("main");
      second = find_case("second");
      param = case_param[first];
      other = param;
      other[9:8] = other[9:8] + 2'd1;

      // pass 1 loads with the last syndrome beat held back
      void'(send_write(ADDR_PARAM, other));
      check_register(ADDR_PARAM, other & PARAM_MASK, ALL, "PARAM written in IDLE");
      void'(send_set(first, 0, SET_BEATS, 0, 0, 1'b0));
      pass_syn_packet[1] = open_set(first, 1);
      wait_bm_taken(1, 100, "first syndrome beat");
      wait_cycles(4);
      check_status(STATE_LOADING, '0, STATUS_STATE | STATUS_LOADED | STATUS_SYNDROMES, "after the first syndrome beat");
      void'(send_llr(first, 0, 0, BEATS, 0, 1'b1));
      check_status(STATE_LOADING, 64'h10, STATUS_STATE | STATUS_LOADED | STATUS_SYNDROMES, "after slot 0's LLRs");
      void'(send_write(ADDR_PARAM, param));
      check_status(STATE_LOADING, 64'h00, STATUS_STATE | STATUS_LOADED | STATUS_SYNDROMES, "after a PARAM write in LOADING");
      check_register(ADDR_PARAM, param & PARAM_MASK, ALL, "PARAM written in LOADING");
      void'(send_llr(first, 1, 1, BEATS, 0, 1'b1));
      void'(send_llr(first, 2, 2, BEATS, 0, 1'b1));
      void'(send_llr(first, 0, 0, BEATS, 1, 1'b1));
      check_status(STATE_LOADING, 64'h70, STATUS_STATE | STATUS_LOADED | STATUS_SYNDROMES, "with every slot loaded and a syndrome beat missing");

      // slot 0 resent while loaded; the syndromes complete halfway through it, so RUNNING must wait for its end
      pass_llr_packet[1] = send_llr(first, 0, 0, BEATS, 0, 1'b1);
      wait_rc_taken(rcin_pushed - 1000, 4000, "slot 0 resent");
      close_set(first, 1, pass_syn_packet[1]);
      wait_packet(pass_syn_packet[1], 100, "last syndrome beat");
      if (packet_last_cycle.exists(pass_llr_packet[1])) fail("test timing: last syndrome beat not inside the resent packet");
      expect_pass(first, 1);

      // the next pass's syndromes follow the pair at once
      bm_mark = bm_pushed;
      syn_packet = send_set(second, 0, SET_BEATS, 0, 0, 1'b0);
      pass_syn_packet[2] = send_set(second, 1, SET_BEATS, 0, 0, 1'b0);
      wait_bm_taken(bm_mark, 12000, "pass 1 syndromes");
      hold_label = "pass 2 during pass 1 and BIST";
      hold_bm_mark = bm_mark;
      hold_bm_on = 1'b1;
      wait_packet(pass_llr_packet[1], 8000, "pass 1 LLRs");
      wait_cycles(40);
      check_status(STATE_RUNNING, STATUS_LOADED | STATUS_SYNDROMES, ~STATUS_HELD, "in RUNNING");

      // BIST by pin and the next pass's PARAM and LLRs during RUNNING
      bist_pin_request = 1'b1;
      wait_cycles(3);
      bist_pin_request = 1'b0;
      check_status(STATE_RUNNING, STATUS_LOADED | STATUS_SYNDROMES | STATUS_PENDING, ~STATUS_HELD, "in RUNNING with a BIST request latched");
      hold_rc_mark = rcin_pushed;
      hold_rc_on = 1'b1;
      void'(send_write(ADDR_PARAM, case_param[second]));
      void'(send_read(ADDR_PARAM, case_param[second] & PARAM_MASK, ALL, 1'b0, "PARAM of pass 2"));
      for (int f = 0; f < field_n(case_param[second]); f++) pass_llr_packet[2] = send_llr(second, f, f, BEATS, 0, 1'b1);
      expect_pass(second, 2);
      rises = done_rises;
      wait_pass(1, 20000);
      if (done_rises != rises) fail("tst_bist_done rose during pass 1");
      wait_done_rise(rises + 1, BIST_BOUND + 100, "BIST requested by pin during pass 1");
      $display("bench: pass 1 ended at cycle %0d, BIST done at %0d", pass_end_cycle[1], done_rise_cycle);
      if (done_rise_cycle - pass_end_cycle[1] < BIST_OPERATIONS) fail("BIST requested during pass 1 did not start after the pass");
      if (done_rise_cycle - pass_end_cycle[1] > BIST_BOUND + 20) fail("BIST requested during pass 1 did not start when the pass ended");
      hold_rc_on = 1'b0;
      hold_bm_on = 1'b0;
      if (packet_head_cycle.exists(syn_packet) && packet_head_cycle[syn_packet] < done_rise_cycle) fail("pass 2 syndromes taken before BIST ended");

      // pass 2 after BIST: a read and a BIST-start packet while DRAINING, then pass 3 with no PARAM write
      wait_packet(pass_llr_packet[2], 12000, "pass 2 LLRs");
      // slot 0's priors may leave in RUNNING; slot 1's start only once the final phase has drained
      wait_prior_beats(2, 1, 10, 20000);
      tag = send_read(ADDR_STATUS, 64'(STATE_DRAINING) | STATUS_DONE | 64'h30 | STATUS_SYNDROMES, ~STATUS_HELD, 1'b0, "STATUS while DRAINING");
      hold_label = "pass 3 during pass 2 and BIST";
      packet = send_bist();
      hold_rc_mark = rcin_pushed;
      hold_rc_on = 1'b1;
      for (int f = 0; f < field_n(case_param[second]); f++) pass_llr_packet[3] = send_llr(second, f, f, BEATS, 0, 1'b1);
      expect_pass(second, 3);
      rises = done_rises;
      wait_response(tag);
      if (response_sequence[tag] != pass_slot_sequence[2][1] + 1) fail("response did not follow the prior packet in flight");
      wait_pass(2, 20000);
      if (tst_bist_done !== 1'b1 || done_fall_cycle > done_rise_cycle) fail("tst_bist_done fell before pass 2 ended");
      wait_cycles(10);
      if (tst_bist_done !== 1'b0 || done_fall_cycle < pass_end_cycle[2]) fail("tst_bist_done did not fall within 10 cycles of pass 2's end");

      // syndromes offered in IDLE would race the waiting BIST-start packet, so they are offered once BIST runs
      hold_bm_mark = bm_pushed;
      hold_bm_on = 1'b1;
      syn_packet = send_set(second, 0, SET_BEATS, 0, 0, 1'b0);
      pass_syn_packet[3] = send_set(second, 1, SET_BEATS, 0, 0, 1'b0);
      wait_done_rise(rises + 1, BIST_BOUND + 100, "BIST requested by packet during pass 2");
      hold_rc_on = 1'b0;
      hold_bm_on = 1'b0;
      if (done_rise_cycle - pass_end_cycle[2] < BIST_OPERATIONS) fail("BIST requested during pass 2 did not start after the pass");
      check_register(ADDR_BIST_FAIL, '0, ALL, "BIST_FAIL after BIST");
      wait_pass(3, 20000);
      $display("bench: pass 2 ended at cycle %0d, BIST done at %0d, pass 3 ended at %0d", pass_end_cycle[2], done_rise_cycle, pass_end_cycle[3]);
      if (packet_head_cycle[syn_packet] < done_rise_cycle) fail("pass 3 syndromes taken before BIST ended");
      check_status(STATE_IDLE, STATUS_DONE, ALL, "after pass 3");
      check_errors(0, 0, 0, "at the end");
    endtask

    task check_map(input logic [63:0] param, input logic [63:0] status, input string label);
      logic [63:0] id;
      read_register(ADDR_ID, id);
      if (id[63:8] !== 56'h0000_0000_7470_01) fail($sformatf("ID %016h %s", id, label));
      if (id[7:0] != 8'd16 && id[7:0] != 8'd32 && id[7:0] != 8'd64) fail($sformatf("ID LANES %0d %s", id[7:0], label));
      $display("bench: ID %016h, LANES %0d", id, id[7:0]);
      check_register(ADDR_PARAM, param, ALL, {"PARAM ", label});
      check_register(ADDR_STATUS, status, ALL, {"STATUS ", label});
      check_register(ADDR_ERRORS, '0, ALL, {"ERRORS ", label});
      check_register(ADDR_BIST_FAIL, '0, ALL, {"BIST_FAIL ", label});
      for (int j = 0; j < 4; j++) check_register(ADDR_BIST_RESULT + 8'(j), '0, ALL, $sformatf("BIST_RESULT%0d %s", j, label));
    endtask

    task test_bist();
      int index;
      int packet;
      int rises;
      longint by_pin;
      longint by_packet;
      longint request;
      int unmapped;
      watchdog_cycles = 70000;
      apply_reset(1, -1);
      check_map(PARAM_RESET, '0, "after reset");

      // by pin, held high past the end so that a level cannot start a second run
      rises = done_rises;
      bist_pin_request = 1'b1;
      step();
      wait_cycles(16);
      check_status(STATE_BIST, '0, ALL, "during BIST");
      wait_done_rise(rises + 1, BIST_BOUND + 100, "BIST by pin");
      by_pin = done_rise_cycle - pin_cycle;
      $display("bench: BIST by pin took %0d cycles", by_pin);
      check_map(PARAM_RESET, STATUS_DONE, "after BIST by pin");
      wait_cycles(100);
      if (done_rises != rises + 1 || tst_bist_done !== 1'b1) fail("a held tst_bist_start started a second BIST");
      bist_pin_request = 1'b0;
      wait_cycles(8);

      // by packet, with done high from the last run
      packet = send_bist();
      wait_packet(packet, 100, "BIST-start packet");
      wait_cycles(10);
      if (tst_bist_done !== 1'b0 || done_fall_cycle < packet_last_cycle[packet] || done_fall_cycle > packet_last_cycle[packet] + 8) begin
        fail("tst_bist_done did not fall within 8 cycles of an accepted BIST-start packet");
      end
      check_status(STATE_BIST, '0, ALL, "during BIST by packet");
      wait_done_rise(rises + 2, BIST_BOUND + 100, "BIST by packet");
      by_packet = done_rise_cycle - packet_last_cycle[packet];
      $display("bench: BIST by packet took %0d cycles", by_packet);
      $display("FIGURE bist_cycles %0d", (by_pin > by_packet) ? by_pin : by_packet);
      check_map(PARAM_RESET, STATUS_DONE, "after BIST by packet");

      // a pass with n = 1, then BIST requested by pin during it
      index = find_case("one_slot");
      send_pass(index, 1, 0);
      wait_packet(pass_llr_packet[1], 6000, "one_slot LLRs");
      wait_cycles(40);
      rises = done_rises;
      bist_pin_request = 1'b1;
      step();
      wait_cycles(4);
      if (tst_bist_done !== 1'b0 || done_fall_cycle < pin_cycle || done_fall_cycle > pin_cycle + 4) begin
        fail("tst_bist_done did not fall within 4 cycles of tst_bist_start rising during a pass");
      end
      bist_pin_request = 1'b0;
      check_status(STATE_RUNNING, STATUS_PENDING | 64'h10 | STATUS_SYNDROMES, ~STATUS_HELD, "in RUNNING with a BIST request latched");
      wait_pass(1, 20000);
      if (done_rises != rises) fail("BIST ended during the pass");
      wait_done_rise(rises + 1, BIST_BOUND + 100, "BIST after a pass with n = 1");
      if (done_rise_cycle - pass_end_cycle[1] < BIST_OPERATIONS) fail("BIST requested during the pass did not start after it");
      $display("bench: BIST after the n = 1 pass took %0d cycles from the pass's end", done_rise_cycle - pass_end_cycle[1]);
      check_map(case_param[index] & PARAM_MASK, STATUS_DONE, "after BIST following a pass with n = 1");

      // tst_mode over the end of the second March element, so every macro fails at the row the model gives
      require_lines("tests/cases/bist_window.hex", 7);
      $readmemh("tests/cases/bist_window.hex", list_words, 0, 6);
      rises = done_rises;
      bist_next_fails = 1'b1;
      packet = send_bist();
      wait_packet(packet, 100, "BIST-start packet with tst_mode");
      request = packet_last_cycle[packet];
      while (cycle < request + longint'(list_words[0])) step();
      tst_mode = 1'b1;
      while (cycle <= request + longint'(list_words[1])) step();
      tst_mode = 1'b0;
      if (done_fall_cycle < request) fail("tst_bist_done did not fall after the BIST-start packet");
      wait_done_rise(rises + 1, BIST_BOUND + 100, "BIST with tst_mode raised");
      if (bist_fails !== 1'b1 || tst_bist_fail !== 1'b1) fail("tst_bist_fail low after BIST with tst_mode raised");
      check_status(STATE_IDLE, STATUS_DONE | STATUS_FAIL, ALL, "after BIST with tst_mode raised");
      check_register(ADDR_BIST_FAIL, list_words[2], ALL, "BIST_FAIL after BIST with tst_mode raised");
      for (int j = 0; j < 4; j++) begin
        check_register(ADDR_BIST_RESULT + 8'(j), list_words[3 + j], ALL, $sformatf("BIST_RESULT%0d after BIST with tst_mode raised", j));
      end

      // with every result bit set, no unmapped address may alias a register
      unmapped = 0;
      for (int address = 0; address < 256; address++) begin
        if (address <= 4 || (address >= 16 && address <= 19)) continue;
        void'(send_read(8'(address), '0, ALL, 1'b1, $sformatf("read of unmapped 0x%02h after a failed BIST", address)));
        unmapped++;
      end
      check_errors(unmapped, 0, 0, "after the unmapped reads");
      void'(send_write(ADDR_ERRORS, '0));

      // a clean BIST by pin clears every result
      rises = done_rises;
      bist_pin_request = 1'b1;
      step();
      wait_cycles(4);
      if (tst_bist_done !== 1'b0 || tst_bist_fail !== 1'b0) fail("tst_bist_done or tst_bist_fail high 4 cycles after tst_bist_start rose");
      bist_pin_request = 1'b0;
      wait_done_rise(rises + 1, BIST_BOUND + 100, "clean BIST after a failed one");
      check_map(case_param[index] & PARAM_MASK, STATUS_DONE, "after a clean BIST following a failed one");
    endtask

    // waits for a response header on rc_out, offered or transferred
    task wait_response_header(input string what);
      int waited = 0;
      while (!(rc_out_valid === 1'b1 && rc_out_data[63:56] == 8'h83)) begin
        @(tick);
        waited++;
        if (waited > 200) abort($sformatf("%s: no response header within 200 cycles", what));
      end
    endtask

    // configuration responses stalled on rc_out around and during BIST; the
    // hold monitor checks every stalled cycle and egress_beat the response
    task test_bist_read();
      int tag;
      int rises;
      int packet;
      int waited;
      watchdog_cycles = 30000;
      apply_reset(1, -1);
      wait_cycles(8);

      // a response in the output stage when BIST starts: header stalled on
      // rc_out, data beat in the skid entry, tst_bist_start raised under them
      rises = done_rises;
      out_force_low = 1'b1;
      tag = send_read(ADDR_STATUS, 64'(STATE_IDLE), ALL, 1'b0, "STATUS read stalled across the start of BIST");
      wait_response_header("STATUS read stalled across the start of BIST");
      bist_pin_request = 1'b1;
      step();
      wait_cycles(12);
      out_force_low = 1'b0;
      wait_response(tag);
      bist_pin_request = 1'b0;
      check_status(STATE_BIST, '0, ALL, "during BIST by pin");
      wait_done_rise(rises + 1, BIST_BOUND + 100, "BIST by pin under a stalled response");
      check_status(STATE_IDLE, STATUS_DONE, ALL, "after BIST by pin");

      // during BIST by packet, a read whose header is stalled
      rises = done_rises;
      packet = send_bist();
      wait_packet(packet, 100, "BIST-start packet");
      wait_cycles(20);
      out_force_low = 1'b1;
      tag = send_read(ADDR_STATUS, 64'(STATE_BIST), ALL, 1'b0, "STATUS read during BIST, header stalled");
      wait_response_header("STATUS read during BIST, header stalled");
      wait_cycles(6);
      out_force_low = 1'b0;
      wait_response(tag);

      // during the same run, a read whose data beat is stalled
      tag = send_read(ADDR_STATUS, 64'(STATE_BIST), ALL, 1'b0, "STATUS read during BIST, data stalled");
      waited = 0;
      while (!(response_sequence.exists(tag))) begin
        @(tick);
        waited++;
        if (waited > 200) abort("STATUS read during BIST, data stalled: no response header within 200 cycles");
      end
      out_force_low = 1'b1;
      wait_cycles(6);
      if (response_data.exists(tag)) fail("STATUS read during BIST, data stalled: data beat taken while rc_out_ready was low");
      out_force_low = 1'b0;
      wait_response(tag);
      if (done_rises != rises) fail("BIST ended before the stalled reads were answered");
      wait_done_rise(rises + 1, BIST_BOUND + 100, "BIST by packet with stalled reads");
      check_status(STATE_IDLE, STATUS_DONE, ALL, "after BIST by packet");
    endtask

    task test_reset();
      int index [4];
      int packet;
      longint bm_start;
      watchdog_cycles = 60000;
      index[0] = find_case("main");
      index[1] = find_case("noisy");
      index[2] = find_case("main");
      index[3] = find_case("second");
      apply_reset(2, -1);
      wait_cycles(8);
      check_status(STATE_BIST, '0, ALL, "in BIST after reset");

      // reset during BIST
      wait_cycles(3000);
      apply_reset(1, index[0]);
      void'(send_set(index[0], 1, SET_BEATS, 0, 0, 1'b0));
      check_status(STATE_LOADING, '0, ~(STATUS_HELD | STATUS_SYNDROMES), "after reset during BIST");
      check_register(ADDR_BIST_FAIL, '0, ALL, "BIST_FAIL after reset during BIST");

      // reset inside an LLR packet
      void'(send_packet(64'h0700_0000_0000_0000, 0, 64'h0));
      check_errors(1, 0, 0, "before reset");
      void'(send_write(ADDR_PARAM, case_param[index[0]]));
      void'(send_llr(index[0], 0, 0, BEATS, 0, 1'b1));
      packet = send_llr(index[0], 1, 1, BEATS, 0, 1'b1);
      wait_rc_taken(rcin_pushed - 1000, 8000, "slot 1 LLRs");
      apply_reset(1, index[1]);
      check_status(STATE_LOADING, '0, ~(STATUS_HELD | STATUS_SYNDROMES), "after reset inside an LLR packet");
      check_errors(0, 0, 0, "after reset inside an LLR packet");

      // reset during RUNNING
      bm_start = bm_pushed;
      void'(send_set(index[1], 1, SET_BEATS, 0, 0, 1'b0));
      void'(send_write(ADDR_PARAM, case_param[index[1]]));
      for (int f = 0; f < 3; f++) packet = send_llr(index[1], f, f, BEATS, 0, 1'b1);
      wait_packet(packet, 10000, "LLRs before reset in RUNNING");
      wait_bm_taken(bm_start + SET_BEATS, 1000, "syndromes before reset in RUNNING");
      wait_cycles(40);
      check_status(STATE_RUNNING, STATUS_LOADED | STATUS_SYNDROMES, ~STATUS_HELD, "before reset in RUNNING");
      wait_cycles(300);
      apply_reset(1, index[2]);
      check_status(STATE_LOADING, '0, ~(STATUS_HELD | STATUS_SYNDROMES), "after reset during RUNNING");

      // reset during DRAINING
      void'(send_set(index[2], 1, SET_BEATS, 0, 0, 1'b0));
      void'(send_write(ADDR_PARAM, case_param[index[2]]));
      for (int f = 0; f < 3; f++) void'(send_llr(index[2], f, f, BEATS, 0, 1'b1));
      expect_pass(index[2], 1);
      wait_prior_beats(1, 1, 5, 20000);
      check_status(STATE_DRAINING, STATUS_LOADED | STATUS_SYNDROMES, STATUS_STATE, "before reset in DRAINING");
      wait_prior_beats(1, 1, 10, 5000);
      apply_reset(1, index[3]);
      check_status(STATE_LOADING, '0, ~(STATUS_HELD | STATUS_SYNDROMES), "after reset during DRAINING");

      // a clean pass
      void'(send_set(index[3], 1, SET_BEATS, 0, 0, 1'b0));
      void'(send_write(ADDR_PARAM, case_param[index[3]]));
      for (int f = 0; f < field_n(case_param[index[3]]); f++) void'(send_llr(index[3], f, f, BEATS, 0, 1'b1));
      expect_pass(index[3], 2);
      wait_pass(2, 20000);
      $display("bench: clean pass after the resets done at cycle %0d", pass_end_cycle[2]);
      check_status(STATE_IDLE, '0, ALL, "after the clean pass");
      check_errors(0, 0, 0, "after the clean pass");
    endtask

    task run();
      string needed [$];
      int loaded;
      for (int p = 0; p < PASSES; p++) begin
        pass_done[p] = 1'b0;
        pass_first_cycle[p] = -1;
        pass_end_cycle[p] = -1;
        pass_llr_packet[p] = 0;
        pass_syn_packet[p] = 0;
        for (int f = 0; f < 3; f++) begin
          pass_slot_beats[p][f] = 0;
          pass_slot_sequence[p][f] = -1;
        end
      end
      if (!$value$plusargs("test=%s", test_name)) test_name = "main";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
      $display("bench: test %s seed %0d clock %0.3f ns", test_name, seed, period_ns);
      case (test_name)
        "main": needed = '{"main"};
        "iterations": needed = '{"adjacent1", "adjacent3", "reverse3", "wrap2"};
        "slots": needed = '{"one_slot", "two_slots", "equal_offsets"};
        "edges": needed = '{"k0", "edges", "beta0"};
        "stalls": needed = '{"noisy", "second"};
        "longstall": needed = '{"main", "second"};
        "errors": needed = '{"second"};
        "overlap": needed = '{"main", "second"};
        "bist": needed = '{"one_slot"};
        "reset": needed = '{"main", "noisy", "second"};
        "bist_read": needed = '{};
        default: abort({"unknown test ", test_name});
      endcase
      foreach (needed[i]) load_case(needed[i], loaded);
      step();
      case (test_name)
        "main": test_main();
        "iterations": test_iterations();
        "slots": test_slots();
        "edges": test_edges();
        "stalls": test_stalls();
        "longstall": test_longstall();
        "errors": test_errors();
        "overlap": test_overlap();
        "bist": test_bist();
        "reset": test_reset();
        "bist_read": test_bist_read();
        default: ;
      endcase
      finish_run();
    endtask

  endclass

  Bench bench = new;

  always @(posedge clk) begin
    if (cycle >= bench.watchdog_cycles) begin
      $display("BENCH FAIL: watchdog, test %s still running at cycle %0d", bench.test_name, cycle);
      $finish;
    end
  end

  always @(negedge clk) begin
    bench.cycle = cycle;
    bench.rc_in_ready = rc_in_ready;
    bench.rc_out_valid = rc_out_valid;
    bench.rc_out_data = rc_out_data;
    bench.rc_out_last = rc_out_last;
    bench.bm_tready = bm_tready;
    bench.tst_scan_out = tst_scan_out;
    bench.tst_bist_done = tst_bist_done;
    bench.tst_bist_fail = tst_bist_fail;
    bench.clock_step();
    rst_n = bench.rst_n;
    tst_mode = bench.tst_mode;
    tst_bist_start = bench.tst_bist_start;
    rc_in_valid = bench.rc_in_valid;
    rc_in_data = bench.rc_in_data;
    rc_in_last = bench.rc_in_last;
    rc_out_ready = bench.rc_out_ready;
    bm_tvalid = bench.bm_tvalid;
    bm_tdata = bench.bm_tdata;
    bm_tlast = bench.bm_tlast;
    bm_tuser = bench.bm_tuser;
    ->bench.tick;
  end

  initial bench.run();

endmodule
