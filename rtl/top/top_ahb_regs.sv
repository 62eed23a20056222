// AHB-Lite register file on hclk
//
// Every transfer is decoded in its address phase. Plain reads and writes
// finish without wait states, and unmapped addresses or sizes above a word
// get the two-cycle ERROR response. A write to PROTO_HI or WEIGHT_DATA5 is a
// memory transfer: its first data cycle is a wait state in which the checks
// are made with the register values of that cycle, and the bus is then held
// until the bridge reports the transfer written or failed.

module top_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  output logic         rx_en,
  output logic [9:0]   loop_gains,

  input  logic         rx_active_core,
  input  logic         primed_core,
  input  logic         overrun_event,
  input  logic         overflow_event,
  input  logic         fe_update_event,
  input  logic [15:0]  fe_corr,
  input  logic [15:0]  slip_count,

  output logic         bridge_start,
  output logic         bridge_weight,
  output logic [8:0]   bridge_addr,
  output logic [191:0] bridge_data,
  input  logic         bridge_done,
  input  logic         bridge_fail,
  input  logic         core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4952_5801;

  typedef enum logic [3:0] {
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_LOOP,
    REG_FE_CORR,
    REG_PROTO_ADDR,
    REG_PROTO_LO,
    REG_PROTO_HI,
    REG_WEIGHT_SUBBAND,
    REG_WEIGHT_DATA,
    REG_NONE
  } register_t;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_CHECK,
    BUS_WAIT,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  register_t   address_register;
  logic [2:0]  address_word;
  logic [3:0]  address_lanes;
  logic        transfer;

  logic        data_valid;
  logic        data_write;
  register_t   data_register;
  logic [2:0]  data_word;
  logic [3:0]  data_lanes;
  bus_state_t  bus_state;

  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic        status_overrun;
  logic        status_overflow;
  logic [31:0] fe_corr_value;
  logic [7:0]  proto_addr;
  logic [31:0] proto_lo;
  logic [31:0] proto_hi;
  logic [8:0]  weight_subband;
  logic [31:0] weight_data [6];

  logic        rx_active;
  logic        primed;
  logic        data_commit;
  logic        address_commit;
  logic        write_now;
  logic [31:0] weight_read;
  logic        commit_weight;
  logic        commit_refused;
  logic [31:0] proto_hi_merged;
  logic [31:0] weight_last_merged;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      merge[8*lane +: 8] = lanes[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
    end
  endfunction

  // Address phase decode
  assign transfer = hsel & htrans[1] & hready;

  always_comb begin
    address_word = haddr[4:2];
    case (haddr[15:2])
      14'h000: address_register = REG_ID;
      14'h001: address_register = REG_CTRL;
      14'h002: address_register = REG_STATUS;
      14'h003: address_register = REG_LOOP;
      14'h004: address_register = REG_FE_CORR;
      14'h008: address_register = REG_PROTO_ADDR;
      14'h009: address_register = REG_PROTO_LO;
      14'h00A: address_register = REG_PROTO_HI;
      14'h00C: address_register = REG_WEIGHT_SUBBAND;
      14'h010, 14'h011, 14'h012, 14'h013, 14'h014, 14'h015: address_register = REG_WEIGHT_DATA;
      default: address_register = REG_NONE;
    endcase
    if (hsize > 3'd2) begin
      address_register = REG_NONE;
    end
  end

  always_comb begin
    case (hsize[1:0])
      2'd0: address_lanes = 4'b0001 << haddr[1:0];
      2'd1: address_lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: address_lanes = 4'b1111;
    endcase
  end

  assign address_commit = hwrite & ((address_register == REG_PROTO_HI)
                                    | ((address_register == REG_WEIGHT_DATA) & (address_word == 3'd5)));

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_commit <= 1'b0;
      data_register <= REG_NONE;
      data_word <= '0;
      data_lanes <= '0;
    end else if (hready) begin
      data_valid <= transfer;
      data_write <= hwrite;
      data_commit <= address_commit;
      data_register <= address_register;
      data_word <= address_word;
      data_lanes <= address_lanes;
    end
  end

  // Core status
  irx_sync #(.WIDTH(2)) u_status_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({primed_core, rx_active_core}),
    .q     ({primed, rx_active})
  );

  // Response
  assign commit_weight = (data_register == REG_WEIGHT_DATA) & (data_word == 3'd5);
  assign commit_refused = ~core_ready | (~commit_weight & (rx_en | rx_active));

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state <= BUS_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (bus_state)
        BUS_CHECK: begin
          if (commit_refused) begin
            bus_state <= BUS_ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (bridge_done) begin
            bus_state <= BUS_IDLE;
            hreadyout <= 1'b1;
          end else if (bridge_fail) begin
            bus_state <= BUS_ERROR_FIRST;
            hresp <= 1'b1;
          end
        end
        BUS_ERROR_FIRST: begin
          bus_state <= BUS_ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          hresp <= 1'b0;
          hreadyout <= 1'b1;
          bus_state <= BUS_IDLE;
          if (transfer) begin
            if (address_register == REG_NONE) begin
              bus_state <= BUS_ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (address_commit) begin
              bus_state <= BUS_CHECK;
              hreadyout <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // Memory transfer start. The bridge takes the word from the registers,
  // which hold this write's bytes from the edge of the start on.
  assign proto_hi_merged = merge(proto_hi, hwdata, data_lanes);
  assign weight_last_merged = merge(weight_data[5], hwdata, data_lanes);
  assign bridge_start = (bus_state == BUS_CHECK) & ~commit_refused;
  assign bridge_weight = commit_weight;
  assign bridge_addr = commit_weight ? weight_subband : {1'b0, proto_addr};
  assign bridge_data = commit_weight
                     ? {weight_data[5], weight_data[4], weight_data[3], weight_data[2], weight_data[1], weight_data[0]}
                     : {128'd0, proto_hi, proto_lo};

  // Register writes
  assign write_now = data_valid & data_write & ~data_commit & (bus_state == BUS_IDLE);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rx_en <= 1'b0;
      kp_shift <= 5'd2;
      ki_shift <= 5'd6;
      proto_addr <= '0;
      proto_lo <= '0;
      proto_hi <= '0;
      weight_subband <= '0;
      for (int word = 0; word < 6; word++) begin
        weight_data[word] <= '0;
      end
    end else begin
      if (write_now) begin
        case (data_register)
          REG_CTRL: begin
            if (data_lanes[0]) begin
              rx_en <= hwdata[0];
            end
          end
          REG_LOOP: begin
            if (data_lanes[0]) begin
              kp_shift <= hwdata[4:0];
            end
            if (data_lanes[1]) begin
              ki_shift <= hwdata[12:8];
            end
          end
          REG_PROTO_ADDR: begin
            if (data_lanes[0]) begin
              proto_addr <= hwdata[7:0];
            end
          end
          REG_PROTO_LO: begin
            proto_lo <= merge(proto_lo, hwdata, data_lanes);
          end
          REG_WEIGHT_SUBBAND: begin
            if (data_lanes[0]) begin
              weight_subband[7:0] <= hwdata[7:0];
            end
            if (data_lanes[1]) begin
              weight_subband[8] <= hwdata[8];
            end
          end
          REG_WEIGHT_DATA: begin
            weight_data[data_word] <= merge(weight_read, hwdata, data_lanes);
          end
          default: begin
          end
        endcase
      end

      if (bridge_start) begin
        if (commit_weight) begin
          weight_data[5] <= weight_last_merged;
        end else begin
          proto_hi <= proto_hi_merged;
        end
      end

      if ((bus_state == BUS_WAIT) & bridge_done) begin
        if (commit_weight) begin
          weight_subband <= weight_subband + 9'd1;
        end else begin
          proto_addr <= proto_addr + 8'd1;
        end
      end
    end
  end

  assign loop_gains = {ki_shift, kp_shift};

  // Sticky status; an event in the same cycle as its clear wins
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_overrun <= 1'b0;
      status_overflow <= 1'b0;
    end else begin
      if (overrun_event) begin
        status_overrun <= 1'b1;
      end else if (write_now & (data_register == REG_STATUS) & data_lanes[0] & hwdata[2]) begin
        status_overrun <= 1'b0;
      end
      if (overflow_event) begin
        status_overflow <= 1'b1;
      end else if (write_now & (data_register == REG_STATUS) & data_lanes[0] & hwdata[3]) begin
        status_overflow <= 1'b0;
      end
    end
  end

  // Correction readback. The core holds fe_corr and the slip count for a
  // whole symbol after each update, so they are taken when the update event
  // has crossed. A core reset clears both without an event, and the copy is
  // therefore cleared while the core is not ready.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fe_corr_value <= '0;
    end else if (!core_ready) begin
      fe_corr_value <= '0;
    end else if (fe_update_event) begin
      fe_corr_value <= {slip_count, fe_corr};
    end
  end

  // Read data
  always_comb begin
    case (data_word)
      3'd0: weight_read = weight_data[0];
      3'd1: weight_read = weight_data[1];
      3'd2: weight_read = weight_data[2];
      3'd3: weight_read = weight_data[3];
      3'd4: weight_read = weight_data[4];
      default: weight_read = weight_data[5];
    endcase
  end

  always_comb begin
    case (data_register)
      REG_ID: hrdata = ID_VALUE;
      REG_CTRL: hrdata = {31'd0, rx_en};
      REG_STATUS: hrdata = {27'd0, primed, status_overflow, status_overrun, core_ready, rx_active};
      REG_LOOP: hrdata = {19'd0, ki_shift, 3'd0, kp_shift};
      REG_FE_CORR: hrdata = fe_corr_value;
      REG_PROTO_ADDR: hrdata = {24'd0, proto_addr};
      REG_PROTO_LO: hrdata = proto_lo;
      REG_PROTO_HI: hrdata = proto_hi;
      REG_WEIGHT_SUBBAND: hrdata = {23'd0, weight_subband};
      REG_WEIGHT_DATA: hrdata = weight_read;
      default: hrdata = '0;
    endcase
  end

endmodule
