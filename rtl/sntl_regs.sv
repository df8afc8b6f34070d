module sntl_regs (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic access_request,
  input  logic access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic access_acknowledge,
  output logic [31:0] access_read_data,
  output logic access_error,
  output logic core_in_reset,

  output logic enable,
  output logic [5:0] cid_tag,
  output logic [63:15] sgl_base,
  output logic [63:0] ns_enable,
  input  logic credits_granted,
  input  logic block_idle,

  input  logic event_request,
  input  logic event_response,
  input  logic event_submission,
  input  logic event_completion,
  input  logic event_dropped,
  input  logic event_rejected,
  input  logic event_nvme_error,

  output logic ns_access_valid,
  input  logic ns_access_ready,
  output logic ns_access_write,
  output logic [6:0] ns_access_address,
  output logic [63:0] ns_access_write_data,
  input  logic ns_access_done,
  input  logic [63:0] ns_access_read_data
);

  localparam logic [15:0] ADDRESS_CONTROL = 16'h000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h004;
  localparam logic [15:0] ADDRESS_SGL_BASE_LO = 16'h008;
  localparam logic [15:0] ADDRESS_SGL_BASE_HI = 16'h00c;
  localparam logic [15:0] ADDRESS_NS_ENABLE_LO = 16'h010;
  localparam logic [15:0] ADDRESS_NS_ENABLE_HI = 16'h014;
  localparam int COUNTERS = 7;

  // request crossing from ring_clk
  // the address and data come straight from the ring node's flops, which are stable from
  // before the request rises until after the acknowledge falls.
  logic request_synced;

  sntl_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clk(clk),
    .d(access_request),
    .q(request_synced)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // access sequencing
  typedef enum logic [1:0] {
    STATE_IDLE = 2'd0,
    STATE_TABLE = 2'd1,
    STATE_TABLE_READ = 2'd2,
    STATE_ACKNOWLEDGE = 2'd3
  } state_t;

  state_t state;
  logic perform;

  assign perform = (state == STATE_IDLE) & request_synced;

  // address decode
  logic aligned;
  logic in_table;
  logic table_high;
  logic [COUNTERS-1:0] counter_hit;
  logic register_hit;
  logic writable;

  assign aligned = access_address[1:0] == 2'd0;
  assign in_table = aligned & (access_address[15:10] == 6'b000010);
  assign table_high = access_address[2];

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      counter_hit[counter] = access_address == 16'(16'h020 + 4 * counter);
    end
  end

  always_comb begin
    register_hit = 1'b1;
    writable = 1'b1;
    case (access_address)
      ADDRESS_CONTROL, ADDRESS_SGL_BASE_LO, ADDRESS_SGL_BASE_HI, ADDRESS_NS_ENABLE_LO, ADDRESS_NS_ENABLE_HI: begin
      end
      ADDRESS_STATUS: begin
        writable = 1'b0;
      end
      default: begin
        register_hit = |counter_hit;
      end
    endcase
  end

  // counters
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0][31:0] counter_value;

  assign counter_event = {event_nvme_error, event_rejected, event_dropped, event_completion,
                          event_submission, event_response, event_request};

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (reset) begin
        counter_value[counter] <= '0;
      end else if (perform && access_write && counter_hit[counter]) begin
        counter_value[counter] <= {31'd0, counter_event[counter]};
      end else if (counter_event[counter]) begin
        counter_value[counter] <= counter_value[counter] + 32'd1;
      end
    end
  end

  // configuration registers
  logic configuration_write;
  logic configuration_clk;
  logic [31:0] table_staging;

  assign configuration_write = perform & access_write & ~in_table & register_hit & writable;

  sntl_clock_gate u_configuration_gate (
    .clk(clk),
    .enable(configuration_write | (perform & access_write & in_table & ~table_high)),
    .test_enable(test_enable),
    .reset(reset),
    .gated_clk(configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    if (reset) begin
      enable <= 1'b0;
      cid_tag <= '0;
      sgl_base <= '0;
      ns_enable <= '0;
      table_staging <= '0;
    end else if (perform && access_write) begin
      if (in_table && !table_high) begin
        table_staging <= access_write_data;
      end
      case (access_address)
        ADDRESS_CONTROL: begin
          enable <= access_write_data[0];
          cid_tag <= access_write_data[13:8];
        end
        ADDRESS_SGL_BASE_LO: begin
          sgl_base[31:15] <= access_write_data[31:15];
        end
        ADDRESS_SGL_BASE_HI: begin
          sgl_base[63:32] <= access_write_data;
        end
        ADDRESS_NS_ENABLE_LO: begin
          ns_enable[31:0] <= access_write_data;
        end
        ADDRESS_NS_ENABLE_HI: begin
          ns_enable[63:32] <= access_write_data;
        end
        default: begin
        end
      endcase
    end
  end

  // register read
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    case (access_address)
      ADDRESS_CONTROL: register_data = {18'd0, cid_tag, 7'd0, enable};
      ADDRESS_STATUS: register_data = {29'd0, block_idle, credits_granted, enable};
      ADDRESS_SGL_BASE_LO: register_data = {sgl_base[31:15], 15'd0};
      ADDRESS_SGL_BASE_HI: register_data = sgl_base[63:32];
      ADDRESS_NS_ENABLE_LO: register_data = ns_enable[31:0];
      ADDRESS_NS_ENABLE_HI: register_data = ns_enable[63:32];
      default: begin
        for (int counter = 0; counter < COUNTERS; counter++) begin
          if (counter_hit[counter]) begin
            register_data = counter_value[counter];
          end
        end
      end
    endcase
  end

  // namespace table window
  // a low-half write only loads the staging register. table reads wait for the decoder's
  // done pulse, while table writes finish as soon as the decoder takes them.
  logic table_access;

  assign table_access = in_table & (~access_write | table_high);

  // the read data and error flag are not reset. the ring node can catch the acknowledge
  // just before a core reset clears it and take them a ring cycle later, so they change
  // only when the next access is acknowledged.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      access_acknowledge <= 1'b0;
      ns_access_valid <= 1'b0;
      ns_access_write <= 1'b0;
      ns_access_address <= '0;
      ns_access_write_data <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_synced) begin
            if (table_access) begin
              state <= STATE_TABLE;
              ns_access_valid <= 1'b1;
              ns_access_write <= access_write;
              ns_access_address <= access_address[9:3];
              ns_access_write_data <= {access_write_data, table_staging};
            end else begin
              state <= STATE_ACKNOWLEDGE;
              access_acknowledge <= 1'b1;
              access_read_data <= access_write ? 32'd0 : register_data;
              access_error <= ~in_table & (~register_hit | (access_write & ~writable));
            end
          end
        end
        STATE_TABLE: begin
          if (ns_access_ready) begin
            ns_access_valid <= 1'b0;
            if (ns_access_write) begin
              state <= STATE_ACKNOWLEDGE;
              access_acknowledge <= 1'b1;
              access_read_data <= '0;
              access_error <= 1'b0;
            end else begin
              state <= STATE_TABLE_READ;
            end
          end
        end
        STATE_TABLE_READ: begin
          if (ns_access_done) begin
            state <= STATE_ACKNOWLEDGE;
            access_acknowledge <= 1'b1;
            access_read_data <= table_high ? ns_access_read_data[63:32] : ns_access_read_data[31:0];
            access_error <= 1'b0;
          end
        end
        default: begin
          if (!request_synced) begin
            state <= STATE_IDLE;
            access_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
