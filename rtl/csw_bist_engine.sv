// March C- engine for one SRAM
module csw_bist_engine #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [31:0]           rdata,
  output logic                  active,
  output logic                  mem_ren,
  output logic                  mem_wen,
  output logic [ADDR_WIDTH-1:0] mem_addr,
  output logic [31:0]           mem_wdata,
  output logic                  done,
  output logic                  fail
);

  localparam logic [ADDR_WIDTH-1:0] LAST = '1;

  // March elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0
  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] address;
  logic                  second_op;
  logic                  running;
  logic                  read_now;
  logic                  write_now;
  logic                  read_value;
  logic                  write_value;
  logic                  two_ops;
  logic                  descending;
  logic                  last_address;
  logic                  element_end;
  logic [1:0]            check_valid;
  logic [1:0]            check_value;
  logic                  draining;

  // Decode the current element
  always_comb begin
    two_ops = (element != 3'd0) && (element != 3'd5);
    descending = (element == 3'd3) || (element == 3'd4);
    read_value = (element == 3'd2) || (element == 3'd4);
    write_value = (element == 3'd1) || (element == 3'd3);
    read_now = running && (element != 3'd0) && !second_op;
    write_now = running && ((element == 3'd0) || second_op);
    last_address = descending ? (address == '0) : (address == LAST);
    element_end = last_address && (second_op || !two_ops);
  end

  // Step through elements, addresses and operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= '0;
      second_op <= 1'b0;
    end else if (start && !running) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= '0;
      second_op <= 1'b0;
    end else if (running) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (element_end) begin
          if (element == 3'd5) begin
            running <= 1'b0;
          end
          element <= element + 3'd1;
          address <= ((element == 3'd2) || (element == 3'd3)) ? LAST : '0;
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  assign mem_ren = read_now;
  assign mem_wen = write_now;
  assign mem_addr = address;
  assign mem_wdata = {32{write_value}};
  assign active = running || draining;

  // Compare read data two cycles after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 2'b00;
      check_value <= 2'b00;
    end else begin
      check_valid <= {check_valid[0], read_now};
      check_value <= {check_value[0], read_value};
    end
  end

  assign draining = |check_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start && !running) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (check_valid[1] && (rdata != {32{check_value[1]}})) begin
        fail <= 1'b1;
      end
      if (!running && check_valid == 2'b10) begin
        done <= 1'b1;
      end
    end
  end

endmodule
