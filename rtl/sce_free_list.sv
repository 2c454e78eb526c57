// Free-page FIFO of 256 entries with a prefetched head checked against the copy table.
module sce_free_list (
  input  logic        clk,
  input  logic        rst,

  // FREE_PUSH FROM THE REGISTER SIDE
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [27:0] push_page,

  // HEAD TOWARD THE BREAK
  output logic        head_ready,
  output logic [27:0] head_page,
  input  logic        head_take,

  // HEAD CHECK IN THE COPY TABLE
  output logic        precheck_req,
  output logic [27:0] precheck_page,
  input  logic        precheck_done,
  input  logic        precheck_present,
  input  logic        precheck_free,
  input  logic        retire_done,
  output logic        tries_spent,

  // STATUS AND ERRORS
  output logic [8:0]  free_count,
  output logic        err_valid,
  output logic [2:0]  err_code,
  output logic [27:0] err_page
);

  localparam logic [2:0] ERR_PRESENT  = 3'd3;
  localparam logic [2:0] ERR_OVERFLOW = 3'd4;
  localparam logic [2:0] MAX_TRIES    = 3'd4;

  typedef enum logic [1:0] {
    HEAD_CHECK,
    HEAD_READY,
    HEAD_MOVE
  } head_state_t;

  logic [7:0]  head_ptr;
  logic [7:0]  tail_ptr;
  logic [8:0]  stored;
  logic        read_wait;
  logic        pre_valid;
  head_state_t pre_state;
  logic [2:0]  tries;

  logic        full;
  logic        move_now;
  logic        push_take;
  logic        push_write;
  logic        pop_now;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ram_rdata;               // bits 31:28 stay zero
  /* verilator lint_on UNUSEDSIGNAL */

  // MEMORY ACCESS
  // One access per cycle: a failed head moving to the tail, then a push, then the head prefetch.
  assign free_count = stored + 9'(pre_valid) + 9'(read_wait);
  assign full       = free_count[8];
  assign move_now   = pre_valid & (pre_state == HEAD_MOVE);
  assign push_ready = ~move_now;
  assign push_take  = push_valid & push_ready;
  assign push_write = push_take & ~full;
  assign pop_now    = ~move_now & ~push_take & ~pre_valid & ~read_wait & (stored != 9'd0) &
                      (tries != MAX_TRIES);

  assign ram_ce    = move_now | push_write | pop_now;
  assign ram_we    = move_now | push_write;
  assign ram_addr  = pop_now ? head_ptr : tail_ptr;
  assign ram_wdata = {4'd0, move_now ? head_page : push_page};

  sce_sram_256x32 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr  <= 8'd0;
      tail_ptr  <= 8'd0;
      stored    <= 9'd0;
      read_wait <= 1'b0;
    end else begin
      if (ram_we) begin
        tail_ptr <= tail_ptr + 8'd1;
      end
      if (pop_now) begin
        head_ptr <= head_ptr + 8'd1;
      end
      stored    <= stored + 9'(ram_we) - 9'(pop_now);
      read_wait <= pop_now;
    end
  end

  // PREFETCHED HEAD
  always_ff @(posedge clk) begin
    if (rst) begin
      pre_valid <= 1'b0;
      pre_state <= HEAD_CHECK;
    end else if (read_wait) begin
      pre_valid <= 1'b1;
      pre_state <= HEAD_CHECK;
    end else if (move_now | head_take) begin
      pre_valid <= 1'b0;
    end else if (precheck_done) begin
      if (precheck_present) begin
        pre_valid <= 1'b0;
      end else if (~precheck_free) begin
        pre_state <= HEAD_MOVE;
      end else begin
        pre_state <= HEAD_READY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait) begin
      head_page <= ram_rdata[27:0];
    end
  end

  // A retirement frees a way somewhere and a push adds a page, so the heads are tried again.
  always_ff @(posedge clk) begin
    if (rst) begin
      tries <= 3'd0;
    end else if (retire_done | head_take | push_write) begin
      tries <= 3'd0;
    end else if (precheck_done & ~precheck_present & ~precheck_free) begin
      tries <= tries + 3'd1;
    end
  end

  // The tries are spent on heads whose copy-table sets are full: no head is popped until a retirement or a
  // push, and a breaking write waits for one.
  assign tries_spent = (tries == MAX_TRIES);

  assign head_ready    = pre_valid & (pre_state == HEAD_READY);
  assign precheck_req  = pre_valid & (pre_state == HEAD_CHECK);
  assign precheck_page = head_page;

  // ERRORS
  always_comb begin
    err_valid = 1'b0;
    err_code  = ERR_PRESENT;
    err_page  = head_page;
    if (precheck_done & precheck_present) begin
      err_valid = 1'b1;
    end else if (push_take & full) begin
      err_valid = 1'b1;
      err_code  = ERR_OVERFLOW;
      err_page  = push_page;
    end
  end

endmodule
