// ----------------------------------------------------------------------------
// roir_reg_master.sv: four-phase register-port master on reg_clk
// ----------------------------------------------------------------------------

module roir_reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata
);

  // --------------------------------------------------------------------------
  // Commands and results
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        we;
    logic [7:0]  addr;
    logic [31:0] data;
  } reg_command_t;

  typedef enum int {IDLE, WAIT_ACK, WAIT_RELEASE} master_state_t;

  reg_command_t  commands [$];
  master_state_t state = IDLE;
  int            submitted = 0;
  int            finished  = 0;
  logic [31:0]   result_data    [int];
  bit            result_aborted [int];

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  function automatic int submit(input bit we, input logic [7:0] addr, input logic [31:0] data);
    reg_command_t command;
    command.we   = we;
    command.addr = addr;
    command.data = data;
    commands.push_back(command);
    submitted++;
    return submitted - 1;
  endfunction

  function automatic bit busy();
    return finished != submitted;
  endfunction

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // A reset aborts the access in progress and scrambles the bus, so that a router
  // that samples address or data after the request would write the wrong thing.
  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      if (state != IDLE) begin
        if (state == WAIT_ACK) begin
          result_data[finished]    = '0;
          result_aborted[finished] = 1'b1;
        end
        finished++;
        commands.pop_front();
        reg_we    <= ~reg_we;
        reg_addr  <= ~reg_addr;
        reg_wdata <= ~reg_wdata;
      end
      state   = IDLE;
      reg_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (commands.size() > 0 && !reg_ack) begin
            reg_we    <= commands[0].we;
            reg_addr  <= commands[0].addr;
            reg_wdata <= commands[0].data;
            reg_req   <= 1'b1;
            state     = WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (reg_ack) begin
            result_data[finished]    = reg_rdata;
            result_aborted[finished] = 1'b0;
            reg_req <= 1'b0;
            state   = WAIT_RELEASE;
          end
        end
        default: begin
          if (!reg_ack) begin
            finished++;
            commands.pop_front();
            state = IDLE;
          end
        end
      endcase
    end
  end

endmodule
