// Output FIFO of coverage records at the south pins.
// The output register and a skid register take records straight from the
// merge, so a stall of a cycle or two never reaches the SRAM banks. Only
// when both registers are full does a record go to the two single-port
// banks (low and high halves of one record per address), and the banks then
// read ahead into whichever register frees. The banks do one access a cycle,
// so while they hold records the merge stage is let in only when a register
// frees with the next record already read out, and otherwise waits.
module out_fifo
  import rrm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    record_valid,
  input  logic [RECORD_WIDTH-1:0] record,
  output logic                    accept,
  output logic                    accept_next,
  output logic                    stamp_valid,
  input  logic                    stamp_ready,
  output logic [RECORD_WIDTH-1:0] stamp_data,
  output logic                    held
);

  localparam int DEPTH = 256;

  logic                    out_valid;
  logic                    skid_valid;
  logic [RECORD_WIDTH-1:0] out_data;
  logic [RECORD_WIDTH-1:0] skid_data;
  logic [8:0]              write_pointer;
  logic [8:0]              read_pointer;
  logic                    head_ready;
  logic [RECORD_WIDTH-1:0] bank_data;

  // Bank fill cases
  // The pointers carry a wrap bit, and the cases come from the pointer
  // registers alone.
  logic       count_zero;
  logic       count_one;
  logic       count_last;
  logic       count_full;
  logic [8:0] write_pointer_up;
  logic [8:0] read_pointer_up;
  logic [8:0] read_pointer_down;
  logic       push;

  assign write_pointer_up = write_pointer + 9'd1;
  assign read_pointer_up = read_pointer + 9'd1;
  assign read_pointer_down = read_pointer - 9'd1;
  assign count_zero = write_pointer == read_pointer;
  assign count_one = write_pointer == read_pointer_up;
  assign count_last = write_pointer == {!read_pointer_down[8], read_pointer_down[7:0]};
  assign count_full = write_pointer == {!read_pointer[8], read_pointer[7:0]};
  assign push = accept && record_valid;

  // Moves at this edge
  // Records keep their order: output register, skid register, banks, then
  // the incoming record. The head is the bank output read at the last edge.
  // Every move is formed from registers for both values of stamp_ready,
  // which arrives late from the south pins and only picks one set.
  typedef struct packed {
    logic       accept;
    logic       out_valid;
    logic       skid_valid;
    logic       out_load;
    logic       skid_load;
    logic       out_from_skid;
    logic       skid_from_head;
    logic       take_head;
    logic       write_bank;
    logic       head_ready;
    logic       bank_enable;
    logic [7:0] bank_address;
  } move_set;

  move_set moves [2];
  move_set move;

  for (genvar ready_case = 0; ready_case < 2; ready_case++) begin : g_case
    logic       pop;
    logic       keep_out;
    logic       keep_skid;
    logic       take_head;
    logic       take_record;
    logic       write_bank;
    logic       remaining_zero;
    logic       out_valid_next;
    logic       skid_valid_next;
    logic       head_ready_next;
    logic       count_next_zero;
    logic       count_next_full;
    logic [7:0] address;

    assign pop = ready_case == 1 && out_valid;
    assign keep_out = pop ? skid_valid : out_valid;
    assign keep_skid = !pop && skid_valid;
    assign take_head = head_ready && !keep_skid;
    assign take_record = push && (count_zero || (count_one && take_head)) && (take_head ? !keep_out : !keep_skid);
    assign write_bank = push && !take_record;
    assign remaining_zero = count_zero || (count_one && take_head);
    assign out_valid_next = keep_out || take_head || take_record;
    assign skid_valid_next = keep_skid || (keep_out && (take_head || take_record)) || (take_head && take_record);
    assign head_ready_next = !write_bank && !remaining_zero;
    assign count_next_zero = remaining_zero && !write_bank;
    assign count_next_full = (count_full && !take_head) || (count_last && write_bank && !take_head);
    assign address = write_bank ? write_pointer[7:0] : (take_head ? read_pointer_up[7:0] : read_pointer[7:0]);

    // Admission for the next edge
    // With records in the banks, a record may enter only when both
    // registers and the head are full, so that the write it causes cannot
    // leave a freed register without its next record.
    move_set case_moves;

    assign case_moves.accept = count_next_zero || (out_valid_next && skid_valid_next && head_ready_next && !count_next_full);
    assign case_moves.out_valid = out_valid_next;
    assign case_moves.skid_valid = skid_valid_next;
    assign case_moves.out_load = (pop || !out_valid) && out_valid_next;
    assign case_moves.skid_load = !keep_skid && skid_valid_next;
    assign case_moves.out_from_skid = pop && skid_valid;
    assign case_moves.skid_from_head = keep_out && take_head;
    assign case_moves.take_head = take_head;
    assign case_moves.write_bank = write_bank;
    assign case_moves.head_ready = head_ready_next;
    assign case_moves.bank_enable = write_bank || head_ready_next;
    assign case_moves.bank_address = address;
    assign moves[ready_case] = case_moves;
  end

  assign move = stamp_ready ? moves[1] : moves[0];
  assign accept_next = move.accept;

  // Register sources
  logic [RECORD_WIDTH-1:0] out_source;
  logic [RECORD_WIDTH-1:0] skid_source;

  assign out_source = move.out_from_skid ? skid_data : (move.take_head ? bank_data : record);
  assign skid_source = move.skid_from_head ? bank_data : record;

  // Banks
  rrm_sram_256x32 u_bank_low (
    .clk(clk),
    .enable(move.bank_enable),
    .write(move.write_bank),
    .addr(move.bank_address),
    .wdata(record[31:0]),
    .rdata(bank_data[31:0])
  );

  rrm_sram_256x32 u_bank_high (
    .clk(clk),
    .enable(move.bank_enable),
    .write(move.write_bank),
    .addr(move.bank_address),
    .wdata(record[63:32]),
    .rdata(bank_data[63:32])
  );

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      head_ready <= 1'b0;
      accept <= 1'b0;
    end else begin
      out_valid <= move.out_valid;
      skid_valid <= move.skid_valid;
      write_pointer <= move.write_bank ? write_pointer_up : write_pointer;
      read_pointer <= move.take_head ? read_pointer_up : read_pointer;
      head_ready <= move.head_ready;
      accept <= move.accept;
    end
  end

  // Output and skid registers
  logic out_clk;
  logic skid_clk;

  rrm_clock_gate u_gate_out (
    .clk(clk),
    .enable(move.out_load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  rrm_clock_gate u_gate_skid (
    .clk(clk),
    .enable(move.skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_source;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= skid_source;
  end

  // south pins
  assign stamp_valid = out_valid;
  assign stamp_data = stamp_valid ? out_data : '0;
  assign held = out_valid || !count_zero;

endmodule
