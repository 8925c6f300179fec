// Slot loader: writes the slot stream into the slot memory and reads it back for the inner decoder.
module slot_loader
  import scppm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // SLOT INPUT
  input  logic                   s_valid,
  output logic                   s_ready,
  input  logic [31:0]            s_data,
  input  logic                   s_last,
  output logic                   active,

  // CONFIGURATION PULL
  output logic                   cfg_pull_request,
  input  logic                   cfg_pull_done,
  input  logic [CONFIG_BITS-1:0] cfg_pulled,

  // CODEWORD HAND-OVER
  input  logic                   load_enable,
  output logic                   cw_loaded,
  output logic [CONFIG_BITS-1:0] cw_config,
  input  logic                   cw_take,
  output logic                   frame_error,

  // SYMBOL STREAMS
  input  logic [1:0]             ppm,
  input  logic [5:0]             weight,
  input  logic                   inner_start,
  output logic                   fwd_valid,
  input  logic                   fwd_ready,
  output logic [95:0]            fwd_llr,
  output logic                   bwd_valid,
  input  logic                   bwd_ready,
  output logic [95:0]            bwd_llr,

  // EDGE METRICS
  input  logic                   edge_rd_request,
  input  logic [6:0]             edge_rd_index,
  output logic                   edge_rd_done,
  output logic [31:0]            edge_rd_data,
  input  logic                   edge_wr_request,
  input  logic [6:0]             edge_wr_index,
  input  logic [31:0]            edge_wr_data,
  output logic                   edge_wr_done,

  // DECISION STORE WORDS
  input  logic                   store_request,
  input  logic                   store_write,
  input  logic [10:0]            store_word,
  input  logic [31:0]            store_wdata,
  output logic                   store_done,
  output logic [31:0]            store_rdata,

  // SLOT MEMORY, PORT 0 OF EACH BANK
  output logic [3:0]             slot_cs,
  output logic [3:0]             slot_we,
  output logic [3:0][8:0]        slot_addr,
  output logic [3:0][31:0]       slot_wdata,
  input  logic [3:0][31:0]       slot_rdata
);

  // INPUT AND WRITE BUFFER
  logic        write_valid;
  logic [10:0] write_word;
  logic [31:0] write_data;
  logic        write_taken;
  logic        input_active;

  loader_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_valid          (s_valid),
    .s_ready          (s_ready),
    .s_data           (s_data),
    .s_last           (s_last),
    .cfg_pull_request (cfg_pull_request),
    .cfg_pull_done    (cfg_pull_done),
    .cfg_pulled       (cfg_pulled),
    .load_enable      (load_enable),
    .cw_loaded        (cw_loaded),
    .cw_config        (cw_config),
    .cw_take          (cw_take),
    .frame_error      (frame_error),
    .write_valid      (write_valid),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_taken      (write_taken),
    .active           (input_active)
  );

  // SYMBOL STREAMS
  logic        fwd_request;
  logic [10:0] fwd_word;
  logic        fwd_granted;
  logic        fwd_return;
  logic        fwd_running;
  logic        bwd_request;
  logic [10:0] bwd_word;
  logic        bwd_granted;
  logic        bwd_return;
  logic        bwd_running;
  logic [31:0] stream_data;

  loader_stream #(
    .BACKWARD (1'b0)
  ) u_fwd_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (inner_start),
    .ppm          (ppm),
    .weight       (weight),
    .read_request (fwd_request),
    .read_word    (fwd_word),
    .read_granted (fwd_granted),
    .read_return  (fwd_return),
    .read_data    (stream_data),
    .item_valid   (fwd_valid),
    .item_ready   (fwd_ready),
    .item_llr     (fwd_llr),
    .running      (fwd_running)
  );

  loader_stream #(
    .BACKWARD (1'b1)
  ) u_bwd_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (inner_start),
    .ppm          (ppm),
    .weight       (weight),
    .read_request (bwd_request),
    .read_word    (bwd_word),
    .read_granted (bwd_granted),
    .read_return  (bwd_return),
    .read_data    (stream_data),
    .item_valid   (bwd_valid),
    .item_ready   (bwd_ready),
    .item_llr     (bwd_llr),
    .running      (bwd_running)
  );

  // PORT ARBITRATION
  // Edge accesses first, then a decision store word, then one stream read (the
  // streams take turns), then the slot write at the head of the buffer.
  logic [2:0] edge_rd_stage;       // read in flight, one bit per cycle
  logic [1:0] edge_rd_bank_stage [3];
  logic       edge_wr_stage;
  logic       edge_rd_issue;
  logic       edge_wr_issue;
  logic [1:0] edge_rd_bank;
  logic [1:0] edge_wr_bank;
  logic [3:0] edge_banks;
  logic [2:0] store_stage;          // store read in flight, one bit per cycle
  logic       store_write_stage;
  logic [1:0] store_bank_stage [3];
  logic       store_issue;
  logic [1:0] store_bank;
  logic [3:0] store_banks;
  logic [3:0] taken_banks;
  logic       fwd_free;
  logic       bwd_free;
  logic       bwd_turn;
  logic       stream_issue;
  logic [1:0] stream_bank;
  logic [8:0] stream_address;
  logic [3:0] stream_banks;
  logic [1:0] write_bank;

  assign edge_rd_bank  = edge_rd_index[1:0];
  assign edge_wr_bank  = edge_wr_index[1:0];
  assign edge_rd_issue = edge_rd_request & (edge_rd_stage == 3'd0);
  assign edge_wr_issue = edge_wr_request & ~edge_wr_stage & ~(edge_rd_issue & (edge_wr_bank == edge_rd_bank));

  always_comb begin
    edge_banks = 4'd0;
    if (edge_rd_issue) begin
      edge_banks[edge_rd_bank] = 1'b1;
    end
    if (edge_wr_issue) begin
      edge_banks[edge_wr_bank] = 1'b1;
    end
  end

  // one store access at a time
  assign store_bank  = store_word[1:0];
  assign store_issue = store_request & (store_stage == 3'd0) & ~store_write_stage & ~edge_banks[store_bank];

  always_comb begin
    store_banks = 4'd0;
    if (store_issue) begin
      store_banks[store_bank] = 1'b1;
    end
  end

  assign taken_banks = edge_banks | store_banks;

  assign fwd_free     = fwd_request & ~taken_banks[fwd_word[1:0]];
  assign bwd_free     = bwd_request & ~taken_banks[bwd_word[1:0]];
  assign fwd_granted  = fwd_free & (~bwd_turn | ~bwd_free);
  assign bwd_granted  = bwd_free & ~fwd_granted;
  assign stream_issue = fwd_granted | bwd_granted;
  assign stream_bank    = fwd_granted ? fwd_word[1:0] : bwd_word[1:0];
  assign stream_address = fwd_granted ? fwd_word[10:2] : bwd_word[10:2];

  always_comb begin
    stream_banks = 4'd0;
    if (stream_issue) begin
      stream_banks[stream_bank] = 1'b1;
    end
  end

  assign write_bank  = write_word[1:0];
  // The store and the buffer share one write data register.
  assign write_taken = write_valid & ~taken_banks[write_bank] & ~stream_banks[write_bank] & ~store_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bwd_turn <= 1'b0;
    end else if (fwd_granted) begin
      bwd_turn <= 1'b1;
    end else if (bwd_granted) begin
      bwd_turn <= 1'b0;
    end
  end

  // MEMORY CONTROLS
  // Registered before the macros, so an access leaves the loader one cycle
  // after its grant and its read data come back three cycles after it.
  logic [3:0]  wdata_from_edge;
  logic [31:0] edge_wdata;
  logic [31:0] fill_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cs         <= '0;
      slot_we         <= '0;
      slot_addr       <= '0;
      wdata_from_edge <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        slot_cs[bank]         <= taken_banks[bank] | stream_banks[bank] | (write_taken & (write_bank == bank[1:0]));
        slot_we[bank]         <= (edge_wr_issue & (edge_wr_bank == bank[1:0])) | (write_taken & (write_bank == bank[1:0]))
                                 | (store_banks[bank] & store_write);
        wdata_from_edge[bank] <= edge_wr_issue & (edge_wr_bank == bank[1:0]);
        if (edge_rd_issue && edge_rd_bank == bank[1:0]) begin
          slot_addr[bank] <= {4'b1111, edge_rd_index[6:2]};
        end else if (edge_wr_issue && edge_wr_bank == bank[1:0]) begin
          slot_addr[bank] <= {4'b1111, edge_wr_index[6:2]};
        end else if (store_banks[bank]) begin
          slot_addr[bank] <= store_word[10:2];
        end else if (stream_issue && stream_bank == bank[1:0]) begin
          slot_addr[bank] <= stream_address;
        end else if (write_taken && write_bank == bank[1:0]) begin
          slot_addr[bank] <= write_word[10:2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (edge_wr_issue) begin
      edge_wdata <= edge_wr_data;
    end
    if (write_taken) begin
      fill_wdata <= write_data;
    end else if (store_issue) begin
      fill_wdata <= store_wdata;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      slot_wdata[bank] = wdata_from_edge[bank] ? edge_wdata : fill_wdata;
    end
  end

  // READS IN FLIGHT
  logic [2:0] stream_stage;
  logic [2:0] stream_backward_stage;
  logic [1:0] stream_bank_stage [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_rd_stage         <= '0;
      edge_wr_stage         <= 1'b0;
      store_stage           <= '0;
      store_write_stage     <= 1'b0;
      stream_stage          <= '0;
      stream_backward_stage <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        edge_rd_bank_stage[stage] <= '0;
        store_bank_stage[stage]   <= '0;
        stream_bank_stage[stage]  <= '0;
      end
    end else begin
      edge_rd_stage         <= {edge_rd_stage[1:0], edge_rd_issue};
      edge_wr_stage         <= edge_wr_issue;
      store_stage           <= {store_stage[1:0], store_issue & ~store_write};
      store_write_stage     <= store_issue & store_write;
      stream_stage          <= {stream_stage[1:0], stream_issue};
      stream_backward_stage <= {stream_backward_stage[1:0], bwd_granted};
      edge_rd_bank_stage[0] <= edge_rd_bank;
      store_bank_stage[0]   <= store_bank;
      stream_bank_stage[0]  <= stream_bank;
      for (int stage = 1; stage < 3; stage++) begin
        edge_rd_bank_stage[stage] <= edge_rd_bank_stage[stage - 1];
        store_bank_stage[stage]   <= store_bank_stage[stage - 1];
        stream_bank_stage[stage]  <= stream_bank_stage[stage - 1];
      end
    end
  end

  assign stream_data = slot_rdata[stream_bank_stage[2]];
  assign fwd_return  = stream_stage[2] & ~stream_backward_stage[2];
  assign bwd_return  = stream_stage[2] & stream_backward_stage[2];

  // EDGE PORT ACKNOWLEDGES
  assign edge_rd_done = edge_rd_stage[2];
  assign edge_rd_data = slot_rdata[edge_rd_bank_stage[2]];
  assign edge_wr_done = edge_wr_stage;
  assign store_done   = store_stage[2] | store_write_stage;
  assign store_rdata  = slot_rdata[store_bank_stage[2]];

  // CLOCK REQUEST
  assign active = input_active
                | fwd_running
                | bwd_running
                | inner_start
                | edge_rd_request
                | edge_wr_request
                | store_request
                | (store_stage != 3'd0)
                | store_write_stage
                | (edge_rd_stage != 3'd0)
                | edge_wr_stage
                | (stream_stage != 3'd0)
                | (slot_cs != 4'd0);

endmodule
