// Configuration and status registers, written and read at issue
module config_registers
  import lsu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                write,
  input  logic [4:0]          index,
  input  logic [2:0]          write_data,
  output logic [DATA_W-1:0]   read_data,

  input  logic [CREDIT_W-1:0] credits,

  input  logic                unexpected_id,
  input  logic                bad_op,
  input  logic                cas_order,

  input  logic                instruction_event,
  input  logic                pass_event,
  input  logic                conflict_event,
  input  logic                line_request_event
);

  localparam int STATUS_W = 3;

  logic                count_enable;
  logic [STATUS_W-1:0] status;
  logic [STATUS_W-1:0] status_set;
  logic [STATUS_W-1:0] status_clear;
  logic [31:0]         instructions;
  logic [31:0]         passes;
  logic [31:0]         conflict_passes;
  logic [31:0]         line_requests;

  // CONTROL
  // Bit 0 is kept for the load sector select and has no flop in this revision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b0;
    end else if (write && index == CFG_CONTROL) begin
      count_enable <= write_data[1];
    end
  end

  // STATUS, write one to clear
  // A new event wins over a clear in the same cycle so that it is never lost.
  assign status_set   = {cas_order, bad_op, unexpected_id};
  assign status_clear = (write && index == CFG_STATUS) ? write_data : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Event counters
  // Events are registered and added a cycle later, which keeps the late issue decisions off the
  // incrementers. A read returns the count plus the registered event (the same incrementer) and
  // thus includes everything that issued before it.
  logic [3:0]  events;
  logic [31:0] instructions_next;
  logic [31:0] passes_next;
  logic [31:0] conflict_passes_next;
  logic [31:0] line_requests_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {4{count_enable}}
              & {instruction_event, pass_event, conflict_event, line_request_event};
    end
  end

  assign instructions_next    = instructions + 32'(events[3]);
  assign passes_next          = passes + 32'(events[2]);
  assign conflict_passes_next = conflict_passes + 32'(events[1]);
  assign line_requests_next   = line_requests + 32'(events[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instructions    <= '0;
      passes          <= '0;
      conflict_passes <= '0;
      line_requests   <= '0;
    end else begin
      instructions    <= instructions_next;
      passes          <= passes_next;
      conflict_passes <= conflict_passes_next;
      line_requests   <= line_requests_next;
    end
  end

  // Read
  always_comb begin
    case (index)
      CFG_ID:              read_data = ID_VALUE;
      CFG_CONTROL:         read_data = {30'd0, count_enable, 1'b0};
      CFG_STATUS:          read_data = {{(DATA_W - STATUS_W){1'b0}}, status};
      CFG_CREDITS:         read_data = {{(DATA_W - CREDIT_W){1'b0}}, credits};
      CFG_INSTRUCTIONS:    read_data = instructions_next;
      CFG_PASSES:          read_data = passes_next;
      CFG_CONFLICT_PASSES: read_data = conflict_passes_next;
      CFG_LINE_REQUESTS:   read_data = line_requests_next;
      default:             read_data = '0;
    endcase
  end

endmodule
