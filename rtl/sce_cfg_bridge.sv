// Core_clk side of the register crossing, with the event counters and the error capture.
module sce_cfg_bridge (
  input  logic             clk,
  input  logic             rst,

  // FROM CFG_CLK DOMAIN
  input  logic             cfg_push_request,
  input  logic [27:0]      cfg_push_page,
  input  logic             cfg_counters_clear,
  input  logic             cfg_error_clear,
  input  logic             cfg_copy_pause,
  input  logic             cfg_urgent_exempt,
  input  logic [3:0]       cfg_copy_interval,

  // TO CFG_CLK DOMAIN
  output logic             core_push_ack,
  output logic             core_sweep_busy,
  output logic             core_in_reset,
  output logic [8:0]       core_free_entries,
  output logic             core_error_valid,
  output logic [2:0]       core_error_code,
  output logic [27:0]      core_error_page,
  output logic [6:0][31:0] core_counters,

  // FREE-PAGE PUSH TO THE BREAK UNIT
  output logic             push_valid,
  input  logic             push_ready,
  output logic [27:0]      push_page,

  // CONTROL AND STATUS
  output logic             copy_pause,
  output logic             urgent_exempt,
  output logic [3:0]       copy_interval,
  input  logic             sweep_busy,
  input  logic [8:0]       free_entries,

  // COUNTER EVENTS
  input  logic             event_host_op,
  input  logic             event_update_op,
  input  logic             event_break,
  input  logic             event_copy_done,
  input  logic             event_copy_line,
  input  logic             event_release,
  input  logic             event_host_stall,

  // ERROR EVENTS
  input  logic             count_err_valid,
  input  logic [2:0]       count_err_code,
  input  logic [27:0]      count_err_page,
  input  logic             host_err_valid,
  input  logic [2:0]       host_err_code,
  input  logic [27:0]      host_err_page,
  input  logic             list_err_valid,
  input  logic [2:0]       list_err_code,
  input  logic [27:0]      list_err_page
);

  logic        counters_clear_previous;
  logic        error_clear_previous;
  logic        counters_clear;
  logic        error_clear;
  logic        push_take;
  logic [6:0]  events;
  logic        error_any;
  logic [2:0]  error_code_next;
  logic [27:0] error_page_next;

  // CLEAR PULSES
  // A cfg_clk pulse spans two core_clk cycles, so each clear acts once, on its rising edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      counters_clear_previous <= 1'b1;
    end else begin
      counters_clear_previous <= cfg_counters_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counters_clear <= 1'b0;
    end else begin
      counters_clear <= cfg_counters_clear & ~counters_clear_previous;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_clear_previous <= 1'b1;
    end else begin
      error_clear_previous <= cfg_error_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_clear <= 1'b0;
    end else begin
      error_clear <= cfg_error_clear & ~error_clear_previous;
    end
  end

  // FREE_PUSH HAND-OVER
  // Four-phase: request rises with the page held, the page is taken here and acknowledged, the request falls,
  // then the acknowledge falls. During reset the acknowledge follows the request, so a push offered to a core
  // in reset is dropped and the register side completes its handshake.
  assign push_take = cfg_push_request & ~core_push_ack & ~push_valid & ~sweep_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_push_ack <= cfg_push_request;
    end else if (push_take) begin
      core_push_ack <= 1'b1;
    end else if (~cfg_push_request) begin
      core_push_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else if (push_take) begin
      push_valid <= 1'b1;
    end else if (push_ready) begin
      push_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push_take) begin
      push_page <= cfg_push_page;
    end
  end

  // CONTROL AND STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_pause        <= 1'b0;
      urgent_exempt     <= 1'b0;
      copy_interval     <= 4'd0;
      core_sweep_busy   <= 1'b1;
      core_in_reset     <= 1'b1;
      core_free_entries <= 9'd0;
    end else begin
      copy_pause        <= cfg_copy_pause;
      urgent_exempt     <= cfg_urgent_exempt;
      copy_interval     <= cfg_copy_interval;
      core_sweep_busy   <= sweep_busy;
      core_in_reset     <= 1'b0;
      core_free_entries <= free_entries;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= 7'd0;
    end else begin
      events <= {event_host_stall, event_release, event_copy_line, event_copy_done, event_break, event_update_op, event_host_op};
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        core_counters[i] <= 32'd0;
      end else if (counters_clear) begin
        core_counters[i] <= 32'(events[i]);
      end else begin
        core_counters[i] <= core_counters[i] + 32'(events[i]);
      end
    end
  end

  // ERROR CAPTURE
  // Fixed priority within one cycle: count side, then host side, then free list.
  assign error_any = count_err_valid | host_err_valid | list_err_valid;

  always_comb begin
    if (count_err_valid) begin
      error_code_next = count_err_code;
      error_page_next = count_err_page;
    end else if (host_err_valid) begin
      error_code_next = host_err_code;
      error_page_next = host_err_page;
    end else begin
      error_code_next = list_err_code;
      error_page_next = list_err_page;
    end
  end

  // The first error is kept until cleared; an error in the clearing cycle is captured.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_error_valid <= 1'b0;
    end else if (error_any & (~core_error_valid | error_clear)) begin
      core_error_valid <= 1'b1;
    end else if (error_clear) begin
      core_error_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_error_code <= 3'd0;
      core_error_page <= 28'd0;
    end else if (error_any & (~core_error_valid | error_clear)) begin
      core_error_code <= error_code_next;
      core_error_page <= error_page_next;
    end else if (error_clear) begin
      core_error_code <= 3'd0;
      core_error_page <= 28'd0;
    end
  end

endmodule
