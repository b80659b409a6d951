// =============================================================================
// rxfe_result_queue.sv : tagged sample queue of one partition
// =============================================================================

module rxfe_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic [3:0]  push_bank,
  input  logic [7:0]  push_word,
  input  logic        push_half,
  input  logic        push_record,
  input  logic        push_last,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [3:0]  head_bank,
  output logic [7:0]  head_word,
  output logic        head_half,
  output logic        head_record,
  output logic        head_last
);

  localparam int ENTRY_BITS = 47;
  localparam int FIFO_DEPTH = 7;

  // ===========================================================================
  // Pointers
  // ===========================================================================

  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] fifo_entry [FIFO_DEPTH];
  logic [ENTRY_BITS-1:0] fifo_head;
  logic [2:0]            fifo_count;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic                  head_free;
  logic                  head_load;
  logic                  head_from_fifo;
  logic                  fifo_push;
  logic                  fifo_pop;

  assign push_entry = {push_data, push_bank, push_word, push_half, push_record, push_last};

  // the head register is the first place of the queue, so a sample that
  // finds the queue empty can be written in the next cycle
  assign head_free      = !head_valid || pop;
  assign head_from_fifo = head_free && (fifo_count != 3'd0);
  assign head_load      = head_free && (push || (fifo_count != 3'd0));
  assign fifo_pop       = head_from_fifo;
  assign fifo_push      = push && !(head_free && (fifo_count == 3'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      fifo_count    <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else if (flush) begin
      head_valid    <= 1'b0;
      fifo_count    <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      if (head_free) begin
        head_valid <= push || (fifo_count != 3'd0);
      end

      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 3'd1;
      end

      if (fifo_push) begin
        write_pointer <= (write_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end

      if (fifo_pop) begin
        read_pointer <= (read_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end

      // the queue is sized so that this never fires for any aperture map
      assert (!(fifo_push && !fifo_pop && (fifo_count == 3'(FIFO_DEPTH))))
        else $error("result queue overflow: a ninth sample was pushed");
    end
  end

  // ===========================================================================
  // Head register
  // ===========================================================================

  logic head_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // the pointer never reaches 7, and the select stays defined there
  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (read_pointer == 3'(i)) begin
        fifo_head = fifo_entry[i];
      end
    end
  end

  // The head loads from the FIFO whenever it holds an entry, so the select
  // comes from a register and the grant reaches only the clock gate.
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_entry <= '0;
    end else if (fifo_count != 3'd0) begin
      head_entry <= fifo_head;
    end else begin
      head_entry <= push_entry;
    end
  end

  assign {head_data, head_bank, head_word, head_half, head_record, head_last} = head_entry;

  // ===========================================================================
  // Waiting entries
  // ===========================================================================

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_entry

    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (fifo_push && (write_pointer == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= push_entry;
      end
    end

    assign fifo_entry[i] = entry;

  end

endmodule
