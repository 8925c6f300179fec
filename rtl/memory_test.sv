// March C- test sequencer of the ten SRAM banks.
module memory_test (
  input  logic        clk,
  input  logic        rst_n,

  // REQUEST CROSSING
  input  logic        request_seen,
  input  logic [9:0]  mask,
  output logic        acknowledge,

  // HAND-OVER FROM THE DECODER
  input  logic        loader_active,
  input  logic        decoder_busy,
  input  logic        m_valid,
  output logic        test_claim,

  // OPERATION TO THE WRAPPERS
  output logic        test_active,
  output logic [9:0]  test_select,
  output logic        test_we0,
  output logic        test_slot_cs0,
  output logic        test_ext_cs0,
  output logic        test_ext_cs1,
  output logic        test_metric_cs1,
  output logic [8:0]  test_address,
  output logic [4:0]  test_background,     // one-hot, none set for background 0
  output logic        test_invert,
  output logic        test_clear,

  // COMPARE TO THE WRAPPERS
  output logic        slot_compare_strobe0,
  output logic        ext_compare_strobe0,
  output logic        ext_compare_strobe1,
  output logic        metric_compare_strobe1,
  output logic [4:0]  expected_background,
  output logic        expected_invert,

  // RESULTS
  input  logic [9:0]  fail_pulse0,
  input  logic [9:0]  fail_pulse1,
  input  logic [9:0]  port0_fail,
  input  logic [9:0]  port1_fail,
  output logic [29:0] status,
  output logic [31:0] failure
);

  // The two state bits are the claim and the multiplexer select themselves.
  typedef enum logic [1:0] {
    IDLE  = 2'b00,
    CLAIM = 2'b01,
    RUN   = 2'b11
  } test_state_t;

  test_state_t state;
  logic        claim_waited;        // one edge seen in CLAIM
  logic        done;
  logic        block_idle;
  logic        take;
  logic        finish;

  // March counters, the operation issued at the next edge
  logic [2:0]  background;          // 6 once every operation is issued
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second;              // second operation of a two-operation element

  // OPERATION PIPELINE
  logic [2:0]  issued_element;
  logic        issued_last;
  logic        last_stage1;
  logic        last_stage2;
  logic        last_stage3;
  logic [3:0]  read_stage1;         // slot port 0, ext port 0, ext port 1, metric port 1
  logic [8:0]  address_stage1;
  logic [8:0]  address_stage2;
  logic [8:0]  address_stage3;
  logic [2:0]  element_stage1;
  logic [2:0]  element_stage2;
  logic [2:0]  element_stage3;
  logic [4:0]  background_stage1;
  logic [2:0]  background_stage3;
  logic        invert_stage1;

  assign test_claim  = state[0];
  assign test_active = state[1];

  // HAND-OVER
  // load_enable is held low from the edge that enters CLAIM, so once the loader
  // and iteration control are idle here nothing can start again.
  assign block_idle = ~loader_active & ~decoder_busy & ~m_valid;
  assign take       = (state == CLAIM) & request_seen & claim_waited & block_idle;
  assign finish     = (state == RUN) & last_stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      claim_waited <= 1'b0;
      acknowledge  <= 1'b0;
      done         <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
          end else if (!acknowledge) begin
            state <= CLAIM;
          end
        end

        CLAIM: begin
          claim_waited <= 1'b1;
          if (!request_seen) begin
            state        <= IDLE;
            claim_waited <= 1'b0;
          end else if (take) begin
            state        <= RUN;
            claim_waited <= 1'b0;
            acknowledge  <= 1'b1;
            done         <= 1'b0;
          end
        end

        RUN: begin
          if (finish) begin
            state <= IDLE;
            done  <= 1'b1;
            if (!request_seen) begin
              acknowledge <= 1'b0;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MARCH C- SEQUENCE
  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
  // up(r0), for each of the six backgrounds, one operation a cycle.
  logic       issue;
  logic       single;
  logic       operation_read;
  logic       operation_invert;
  logic [8:0] operation_address;
  logic       operation_last;

  assign issue  = take | ((state == RUN) & (background != 3'd6));
  assign single = (element == 3'd0) | (element == 3'd5);

  assign operation_read    = (element == 3'd5) | (~single & ~second);
  assign operation_invert  = operation_read ? ((element == 3'd2) | (element == 3'd4)) : element[0];
  assign operation_address = ((element == 3'd3) | (element == 3'd4)) ? ~address : address;
  assign operation_last    = (background == 3'd5) & (element == 3'd5) & (address == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= '0;
      element    <= '0;
      address    <= '0;
      second     <= 1'b0;
    end else if (finish) begin
      background <= '0;
    end else if (issue) begin
      if (single || second) begin
        second  <= 1'b0;
        address <= address + 9'd1;
        if (address == 9'd511) begin
          if (element == 3'd5) begin
            element    <= '0;
            background <= background + 3'd1;
          end else begin
            element <= element + 3'd1;
          end
        end
      end else begin
        second <= 1'b1;
      end
    end
  end

  // OPERATION REGISTERS, CYCLE T
  // Writes use port 0. Reads use port 0 of the slot banks, port 0 or 1 of the
  // extrinsic banks in even or odd backgrounds, and port 1 of the metric bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_select     <= '0;
      test_clear      <= 1'b0;
      test_we0        <= 1'b0;
      test_slot_cs0   <= 1'b0;
      test_ext_cs0    <= 1'b0;
      test_ext_cs1    <= 1'b0;
      test_metric_cs1 <= 1'b0;
      test_address    <= '0;
      test_background <= '0;
      test_invert     <= 1'b0;
      issued_element  <= '0;
      issued_last     <= 1'b0;
    end else begin
      test_clear <= take;
      if (take) begin
        test_select <= ~mask;
      end else if (finish) begin
        test_select <= '0;
      end
      test_we0        <= issue & ~operation_read;
      test_slot_cs0   <= issue;
      test_ext_cs0    <= issue & (~operation_read | ~background[0]);
      test_ext_cs1    <= issue & operation_read & background[0];
      test_metric_cs1 <= issue & operation_read;
      issued_last     <= issue & operation_last;
      if (issue) begin
        test_address   <= operation_address;
        test_invert    <= operation_invert;
        issued_element <= element;
        for (int index = 0; index < 5; index++) begin
          test_background[index] <= (background == 3'(index + 1));
        end
      end
    end
  end

  // COMPARE PIPELINE
  // A read issued in cycle t is in the wrapper's read-data register in cycle
  // t+2, where the strobe and expected word meet it. Its fail pulse comes back
  // in cycle t+3 beside the read's address, element and background.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1            <= '0;
      address_stage1         <= '0;
      element_stage1         <= '0;
      background_stage1      <= '0;
      invert_stage1          <= 1'b0;
      slot_compare_strobe0   <= 1'b0;
      ext_compare_strobe0    <= 1'b0;
      ext_compare_strobe1    <= 1'b0;
      metric_compare_strobe1 <= 1'b0;
      address_stage2         <= '0;
      element_stage2         <= '0;
      expected_background    <= '0;
      expected_invert        <= 1'b0;
      address_stage3         <= '0;
      element_stage3         <= '0;
      background_stage3      <= '0;
      last_stage1            <= 1'b0;
      last_stage2            <= 1'b0;
      last_stage3            <= 1'b0;
    end else begin
      read_stage1[0]    <= test_slot_cs0 & ~test_we0;
      read_stage1[1]    <= test_ext_cs0 & ~test_we0;
      read_stage1[2]    <= test_ext_cs1;
      read_stage1[3]    <= test_metric_cs1 & ~test_address[8];
      address_stage1    <= test_address;
      element_stage1    <= issued_element;
      background_stage1 <= test_background;
      invert_stage1     <= test_invert;

      slot_compare_strobe0   <= read_stage1[0];
      ext_compare_strobe0    <= read_stage1[1];
      ext_compare_strobe1    <= read_stage1[2];
      metric_compare_strobe1 <= read_stage1[3];
      address_stage2         <= address_stage1;
      element_stage2         <= element_stage1;
      expected_background    <= background_stage1;
      expected_invert        <= invert_stage1;

      address_stage3    <= address_stage2;
      element_stage3    <= element_stage2;
      background_stage3 <= {expected_background[3] | expected_background[4],
                            expected_background[1] | expected_background[2],
                            expected_background[0] | expected_background[2] | expected_background[4]};

      last_stage1 <= issued_last;
      last_stage2 <= last_stage1;
      last_stage3 <= last_stage2;
    end
  end

  // FIRST FAILURE
  // The lowest failing bank is recorded. A bank reads one port a cycle.
  logic       fail_any;
  logic [3:0] fail_bank;
  logic       fail_port;
  logic       record_valid;
  logic [3:0] record_bank;
  logic       record_port;
  logic [2:0] record_background;
  logic [2:0] record_element;
  logic [8:0] record_address;

  assign fail_any = |{fail_pulse0, fail_pulse1};

  always_comb begin
    fail_bank = '0;
    fail_port = 1'b0;
    for (int bank = 9; bank >= 0; bank--) begin
      if (fail_pulse0[bank] || fail_pulse1[bank]) begin
        fail_bank = 4'(bank);
        fail_port = fail_pulse1[bank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid      <= 1'b0;
      record_bank       <= '0;
      record_port       <= 1'b0;
      record_background <= '0;
      record_element    <= '0;
      record_address    <= '0;
    end else if (take) begin
      record_valid      <= 1'b0;
      record_bank       <= '0;
      record_port       <= 1'b0;
      record_background <= '0;
      record_element    <= '0;
      record_address    <= '0;
    end else if (fail_any && !record_valid) begin
      record_valid      <= 1'b1;
      record_bank       <= fail_bank;
      record_port       <= fail_port;
      record_background <= background_stage3;
      record_element    <= element_stage3;
      record_address    <= address_stage3;
    end
  end

  // STATUS
  // The wrappers clear their fail bits at the edge after the take, so the
  // status hides them in that one cycle.
  logic [9:0] port0_result;
  logic [9:0] port1_result;

  assign port0_result = port0_fail & ~{10{test_clear}};
  assign port1_result = port1_fail & ~{10{test_clear}};

  assign status  = {port1_result, 2'b00, port0_result, 4'b0000, 1'b0, |{port0_result, port1_result}, done, test_active};
  assign failure = {record_valid, 11'd0, record_bank, record_port, record_background, record_element, record_address};

endmodule
