// A priori stream of the inner decoder, read a whole word at a time from each bank.
module interleaver_inner_reader #(
  parameter bit DESCENDING = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [2:0]       symbol_bits,
  input  logic             zero_fill,        // first iteration, no reads
  input  logic             grant,            // the read port is free this cycle

  // BANK READS
  output logic [4:0]       read_request,
  output logic [4:0][8:0]  read_address,
  input  logic [4:0][31:0] read_data,

  // PRIOR STREAM
  output logic             out_valid,
  input  logic             out_ready,
  output logic [19:0]      out_prior
);

  logic             active;
  logic [2:0]       slot;
  logic [2:0]       bank;
  logic             last;
  logic             produce;
  logic             queue_empty;
  logic             queue_full;
  logic [19:0]      symbol_prior;

  // PER BANK
  logic [4:0][29:0] word;              // word holding the bank's next position
  logic [4:0]       word_valid;
  logic [4:0]       pending;           // read data register holds the following word
  logic [4:0]       in_flight_0;
  logic [4:0]       in_flight_1;
  logic [4:0]       reads_done;
  logic [4:0][8:0]  next_group;
  logic [4:0]       in_symbol;
  logic [4:0][2:0]  bank_slot;
  logic [4:0][4:0]  bank_entry;
  logic [4:0]       exhausted;
  logic [4:0]       word_load;
  logic [4:0]       bank_ready;
  logic [2:0]       next_slot;

  // ENTRY OF A WORD
  function automatic logic [4:0] word_entry(input logic [29:0] word_value, input logic [2:0] slot_index);
    case (slot_index)
      3'd0: return word_value[4:0];
      3'd1: return word_value[9:5];
      3'd2: return word_value[14:10];
      3'd3: return word_value[19:15];
      3'd4: return word_value[24:20];
      3'd5: return word_value[29:25];
      default: return 5'd0;
    endcase
  endfunction

  interleaver_inner_position #(.DESCENDING(DESCENDING)) u_position (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .symbol_bits (symbol_bits),
    .advance     (produce),
    .group       (),
    .slot        (slot),
    .bank        (bank),
    .last        (last)
  );

  // HALF STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (produce && last) begin
      active <= 1'b0;
    end
  end

  // SYMBOL ENTRIES
  // Entries of a symbol in banks below the first bank lie in the next row of slots.
  assign next_slot = (slot == 3'd5) ? 3'd0 : slot + 3'd1;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      in_symbol[b] = (((b + 5 - int'(bank)) % 5) < int'(symbol_bits));
      bank_slot[b] = (b < int'(bank)) ? next_slot : slot;
      bank_entry[b] = word_entry(word[b], bank_slot[b]);
      bank_ready[b] = !in_symbol[b] || word_valid[b];
    end
  end

  always_comb begin
    symbol_prior = 20'd0;
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 5; b++) begin
        if (j < int'(symbol_bits) && !zero_fill && b == (int'(bank) + j) % 5) begin
          symbol_prior[j*5 +: 5] = bank_entry[b];
        end
      end
    end
  end

  assign produce = active && !queue_full && (zero_fill || (&bank_ready));

  // WORD BUFFERS
  always_comb begin
    for (int b = 0; b < 5; b++) begin
      if (DESCENDING) begin
        exhausted[b] = produce && in_symbol[b] && !zero_fill && (bank_slot[b] == 3'd0);
      end else begin
        exhausted[b] = produce && in_symbol[b] && !zero_fill && (bank_slot[b] == 3'd5);
      end
      word_load[b] = pending[b] && (!word_valid[b] || exhausted[b]);
      read_request[b] = active && !zero_fill && !reads_done[b] && !pending[b] && !in_flight_0[b] && !in_flight_1[b];
      read_address[b] = next_group[b];
    end
  end

  // A read issued in cycle t is in the read data register from cycle t + 2,
  // one cycle after the port register, so pending follows two stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 5'd0;
      pending <= 5'd0;
      in_flight_0 <= 5'd0;
      in_flight_1 <= 5'd0;
      reads_done <= 5'd0;
    end else if (start) begin
      word_valid <= 5'd0;
      pending <= 5'd0;
      in_flight_0 <= 5'd0;
      in_flight_1 <= 5'd0;
      reads_done <= 5'd0;
    end else begin
      in_flight_0 <= read_request & {5{grant}};
      in_flight_1 <= in_flight_0;
      for (int b = 0; b < 5; b++) begin
        if (word_load[b]) begin
          word_valid[b] <= 1'b1;
        end else if (exhausted[b]) begin
          word_valid[b] <= 1'b0;
        end
        if (in_flight_1[b]) begin
          pending[b] <= 1'b1;
        end else if (word_load[b]) begin
          pending[b] <= 1'b0;
        end
        if (read_request[b] && grant) begin
          if (DESCENDING) begin
            reads_done[b] <= (next_group[b] == 9'd496);
          end else begin
            reads_done[b] <= (next_group[b] == 9'd503);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      if (start) begin
        next_group[b] <= DESCENDING ? 9'd7 : 9'd0;
      end else if (read_request[b] && grant) begin
        if (!DESCENDING) begin
          next_group[b] <= next_group[b] + 9'd1;
        end else if (next_group[b][2:0] == 3'd0) begin
          next_group[b] <= next_group[b] + 9'd15;
        end else begin
          next_group[b] <= next_group[b] - 9'd1;
        end
      end
      if (word_load[b]) begin
        word[b] <= read_data[b][29:0];
      end
    end
  end

  // OUTPUT QUEUE
  register_fifo #(.WIDTH(20), .DEPTH(2)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start),
    .push      (produce),
    .push_data (symbol_prior),
    .pop       (out_valid && out_ready),
    .head      (out_prior),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  assign out_valid = !queue_empty;

endmodule
