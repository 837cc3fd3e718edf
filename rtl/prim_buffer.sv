// Primitive buffer between the input register and the walker.
// While nothing older is held here, the input register is the head and the
// walker takes from it directly. A head that the walker does not take moves to
// the head register, and primitives behind it are written to four 128x64 banks,
// one primitive per address across them. Reads run ahead of the walker, and the
// head is served from the bank outputs or the head register, so the banks drain
// at one primitive a cycle. A read whose data finds no room is dropped and made
// again, and every SRAM pin is driven from a register.
module prim_buffer
  import rrm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // input register
  input  logic                  held_valid,
  input  logic                  held_valid_next,
  input  logic [PRIM_WIDTH-1:0] held_data,
  output logic                  held_free,
  output logic                  held_drain_next,

  // head toward the walker
  output logic                  buf_valid,
  output logic [PRIM_WIDTH-1:0] buf_data,
  input  logic                  buf_take,

  // a record has waited at the stamp pins for several edges
  input  logic                  dispatch_stalled,
  // the pipe's stage enable stays low at this edge and the next
  input  logic                  tile_busy,

  output logic                  empty
);

  localparam int BANKS = 4;
  localparam int BANK_WIDTH = PRIM_WIDTH / BANKS;
  localparam int DEPTH = 128;

  typedef struct packed {
    logic       held_valid;
    logic       head_valid;
    logic       out_valid;
    logic [7:0] count;
    logic [6:0] read_ptr;
    logic [6:0] write_ptr;
    logic       ram_enable;
    logic       ram_write;
  } queue_t;

  typedef struct packed {
    logic       load_bank;
    logic       load_held;
    logic       held_free;
    logic       head_valid;
    logic       out_valid;
    logic [7:0] count;
    logic [6:0] read_ptr;
    logic [6:0] write_ptr;
    logic       read_wanted;
    logic       bypass;
    logic       write_room;
    logic [6:0] read_addr;
  } step_t;

  logic                  head_valid;
  logic [PRIM_WIDTH-1:0] head_data;
  logic                  head_clk;
  logic                  out_valid;
  logic [7:0]            count;
  logic [6:0]            read_ptr;
  logic [6:0]            write_ptr;
  logic                  ram_enable;
  logic                  ram_write;
  logic [6:0]            ram_addr;
  logic [PRIM_WIDTH-1:0] ram_q;
  logic                  bank_empty;
  logic                  head_from_held;
  queue_t                queue;
  step_t                 step_taken;
  step_t                 step_kept;
  step_t                 step;
  logic                  read_next;
  logic                  walker_fed;
  logic                  write_first;
  logic                  write_room_next;
  logic                  write_next;

  // head
  assign bank_empty = (count == 8'd0);
  assign buf_valid = head_valid | out_valid | (held_valid & bank_empty);
  assign buf_data = head_valid ? head_data : (out_valid ? ram_q : held_data);
  assign empty = ~head_valid & bank_empty;

  // Next state for one value of buf_take. Both are formed from registers and
  // the late buf_take only selects between them.
  function automatic step_t next_state(input queue_t now, input logic take);
    step_t next;
    logic  count_zero;
    logic  count_one;
    logic  count_two;
    logic  count_last;
    logic  count_full;
    logic  bypass;
    logic  turn;
    logic  last_older;
    logic  land;
    logic  commit;
    logic  grow;
    logic  shrink;
    logic  zero;
    logic  one;
    logic  full;
    logic  available;

    count_zero = (now.count == 8'd0);
    count_one = (now.count == 8'd1);
    count_two = (now.count == 8'd2);
    count_last = (now.count == 8'(DEPTH - 1));
    count_full = (now.count == 8'(DEPTH));
    bypass = ~now.head_valid & ~now.out_valid & count_zero;

    // The input register moves to the head register when the head stays, or
    // when the head is taken and was the last primitive older than it. A bank
    // write of the input register in this cycle is then dropped.
    turn = (now.head_valid == take);
    last_older = (now.head_valid & ~now.out_valid & count_zero) | (~now.head_valid & now.out_valid & count_one);
    next.load_bank = now.out_valid & turn;
    next.load_held = now.held_valid & ((bypass & ~take) | (take & last_older));
    land = now.out_valid & (~now.head_valid | take);
    commit = now.ram_write & ~next.load_held;
    next.held_free = (bypass & take) | next.load_held | commit;
    next.head_valid = next.load_bank | next.load_held | (now.head_valid & ~take);

    // entries written and not yet landed
    grow = commit & ~land;
    shrink = land & ~commit;
    next.count = now.count + {7'd0, grow} - {7'd0, shrink};
    zero = (count_zero & ~grow) | (count_one & shrink);
    one = (count_one & ~grow & ~shrink) | (count_zero & grow) | (count_two & shrink);
    full = (count_full & ~shrink) | (count_last & grow);
    next.read_ptr = now.read_ptr + {6'd0, land};
    next.write_ptr = now.write_ptr + {6'd0, commit};

    // The read of this cycle holds the oldest entry next cycle unless the
    // entry now at the bank outputs finds no room and is dropped.
    next.out_valid = now.ram_enable & ~now.ram_write & (~now.out_valid | land);
    available = ~zero & ~(one & next.out_valid);
    next.read_wanted = available & ~(next.head_valid & next.out_valid);
    next.bypass = ~next.head_valid & ~next.out_valid & zero;
    next.write_room = ~next.bypass & ~full;
    next.read_addr = next.read_ptr + {6'd0, next.out_valid};
    return next;
  endfunction

  assign queue.held_valid = held_valid;
  assign queue.head_valid = head_valid;
  assign queue.out_valid = out_valid;
  assign queue.count = count;
  assign queue.read_ptr = read_ptr;
  assign queue.write_ptr = write_ptr;
  assign queue.ram_enable = ram_enable;
  assign queue.ram_write = ram_write;

  assign step_taken = next_state(queue, 1'b1);
  assign step_kept = next_state(queue, 1'b0);
  assign step = buf_take ? step_taken : step_kept;

  assign held_free = step.held_free;

  // Port of the coming cycle
  // Reads ahead win the single port over writes of the input register, so
  // that the walker is fed at one primitive a cycle even while the output
  // FIFO rides out a short stall. A write goes first when the read can wait a
  // cycle, which holds while the stage enable stays low for two edges and the
  // walker has a primitive it has not started with the next one in the head
  // chain. A write also goes first once dispatch has stalled for long, so
  // that setup is not held up until the banks are full, even if the walker
  // then runs dry.
  assign walker_fed = tile_busy & buf_valid & (step.head_valid | step.out_valid);
  assign write_first = walker_fed | dispatch_stalled;
  assign read_next = step.read_wanted & ~(write_first & held_valid_next & step.write_room);
  assign write_room_next = step.write_room & ~read_next;
  assign write_next = held_valid_next & write_room_next;
  assign held_drain_next = step.bypass | write_room_next;

  // queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      out_valid <= 1'b0;
      count <= 8'd0;
      read_ptr <= 7'd0;
      write_ptr <= 7'd0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      head_valid <= step.head_valid;
      out_valid <= step.out_valid;
      count <= step.count;
      read_ptr <= step.read_ptr;
      write_ptr <= step.write_ptr;
      ram_enable <= read_next | write_next;
      ram_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= write_next ? step.write_ptr : step.read_addr;
  end

  // head register
  rrm_clock_gate u_head_gate (
    .clk(clk),
    .enable(step.load_bank | step.load_held),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  assign head_from_held = ~out_valid | (buf_take & ~head_valid & (count == 8'd1));

  always_ff @(posedge head_clk) begin
    head_data <= head_from_held ? held_data : ram_q;
  end

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rrm_sram_128x64 u_bank (
      .clk(clk),
      .enable(ram_enable),
      .write(ram_write),
      .addr(ram_addr),
      .wdata(held_data[bank*BANK_WIDTH +: BANK_WIDTH]),
      .rdata(ram_q[bank*BANK_WIDTH +: BANK_WIDTH])
    );
  end

endmodule
