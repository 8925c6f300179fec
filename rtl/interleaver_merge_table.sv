// Words of one extrinsic bank held between their merge read and their merged write.
module interleaver_merge_table #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // MERGE READ ISSUED
  input  logic        allocate,
  input  logic [8:0]  allocate_address,
  input  logic [2:0]  allocate_slot,

  // READ DATA ARRIVED
  input  logic        load,
  input  logic [31:0] load_word,

  // MERGED WORD WRITTEN
  input  logic        merge,
  input  logic [4:0]  merge_value,
  input  logic        merge_decision,

  output logic        full,
  output logic        head_ready,
  output logic [8:0]  head_address,
  output logic [2:0]  head_slot,
  output logic [31:0] merged_word
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_loaded;        // word holds the read data or a newer write
  logic [8:0]              entry_address [DEPTH];
  logic [2:0]              entry_slot [DEPTH];
  logic [31:0]             entry_word [DEPTH];
  logic [DEPTH-1:0]        same_word [DEPTH];   // entries that hold the same bank word
  logic [DEPTH-1:0]        allocate_match;
  logic [DEPTH-1:0]        takes_merge;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] load_pointer;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS:0]   count;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign full = (count == DEPTH[POINTER_BITS:0]);
  logic [31:0]      head_word;
  logic [DEPTH-1:0] head_same_word;

  // HEAD ENTRY, read by compare since the depth need not be a power of two
  always_comb begin
    head_ready = entry_valid[0] && entry_loaded[0];
    head_address = entry_address[0];
    head_slot = entry_slot[0];
    head_word = entry_word[0];
    head_same_word = same_word[0];
    for (int j = 1; j < DEPTH; j++) begin
      if (head == POINTER_BITS'(j)) begin
        head_ready = entry_valid[j] && entry_loaded[j];
        head_address = entry_address[j];
        head_slot = entry_slot[j];
        head_word = entry_word[j];
        head_same_word = same_word[j];
      end
    end
  end

  // MERGE
  // Entries in slots 0 and 1 also keep their step's decision in bits 30 and 31.
  always_comb begin
    merged_word = head_word;
    for (int s = 0; s < 6; s++) begin
      if (head_slot == 3'(s)) begin
        merged_word[s*5 +: 5] = merge_value;
      end
    end
    if (head_slot == 3'd0) begin
      merged_word[30] = merge_decision;
    end
    if (head_slot == 3'd1) begin
      merged_word[31] = merge_decision;
    end
  end

  // Address compares are made once, when an entry is allocated, and kept as
  // a symmetric match matrix, so a write never compares addresses.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      allocate_match[j] = entry_valid[j] && (entry_address[j] == allocate_address);
      takes_merge[j] = merge && entry_valid[j] && head_same_word[j] && (j != int'(head));
    end
  end

  // POINTERS AND FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      load_pointer <= '0;
      head <= '0;
      count <= '0;
      entry_valid <= '0;
      entry_loaded <= '0;
    end else if (clear) begin
      tail <= '0;
      load_pointer <= '0;
      head <= '0;
      count <= '0;
      entry_valid <= '0;
      entry_loaded <= '0;
    end else begin
      if (allocate) begin
        tail <= next_pointer(tail);
      end
      if (load) begin
        load_pointer <= next_pointer(load_pointer);
      end
      if (merge) begin
        head <= next_pointer(head);
      end
      if (allocate && !merge) begin
        count <= count + 1'b1;
      end else if (merge && !allocate) begin
        count <= count - 1'b1;
      end
      for (int j = 0; j < DEPTH; j++) begin
        if (allocate && j == int'(tail)) begin
          entry_valid[j] <= 1'b1;
          entry_loaded[j] <= 1'b0;
        end else if (merge && j == int'(head)) begin
          entry_valid[j] <= 1'b0;
        end else if (takes_merge[j] || (load && j == int'(load_pointer))) begin
          entry_loaded[j] <= 1'b1;
        end
      end
    end
  end

  // ENTRY CONTENTS
  // A write made after an entry's read was issued replaces its word, also
  // before the read data arrive, and the late read data are then dropped.
  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (allocate && j == int'(tail)) begin
        entry_address[j] <= allocate_address;
        entry_slot[j] <= allocate_slot;
        same_word[j] <= allocate_match;
      end else if (allocate) begin
        for (int k = 0; k < DEPTH; k++) begin
          if (tail == POINTER_BITS'(k)) begin
            same_word[j][k] <= allocate_match[j];
          end
        end
      end
      if (takes_merge[j]) begin
        entry_word[j] <= merged_word;
      end else if (load && j == int'(load_pointer) && !entry_loaded[j]) begin
        entry_word[j] <= load_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(allocate && merge))
        else $error("interleaver_merge_table: merge read and merged write in one cycle");
      assert (!(allocate && full))
        else $error("interleaver_merge_table: allocation into a full table");
      assert (!(merge && !head_ready))
        else $error("interleaver_merge_table: merge before the word has arrived");
    end
  end

endmodule
