// Header data banks with their address and enable registers and the shared read bus to the west.
module rsfp_hcache_data (
  input  wire          clk,
  input  wire          rst,

  // RESTORE READS
  input  wire          read_valid,
  input  wire [2:0]    read_bank,
  input  wire [7:0]    read_address,
  output wire [255:0]  read_bus,

  // LEARN WRITES
  input  wire          learn_write,
  input  wire [7:0]    learn_address,
  input  wire [5:0]    learn_banks,
  input  wire [1535:0] post_data,

  // STATIC ROW WRITES
  input  wire          row_go,
  input  wire [2:0]    row_bank,
  input  wire [7:0]    row_address,
  input  wire [255:0]  static_row_data
);

  genvar slice;

  wire [255:0] bus_0;
  wire [255:0] bus_1;
  wire [255:0] bus_2;
  wire [255:0] bus_3;
  wire [255:0] bus_4;
  wire [255:0] bus_5;

  // BANK 0
  reg         read_enable_0;
  reg [7:0]   read_address_0;
  reg [7:0]   read_select_0;
  reg         row_write_0;
  reg [7:0]   row_select_0;
  wire        learn_write_0 = learn_write & learn_banks[0];
  wire [255:0] read_data_0;
  wire [255:0] write_data_0;

  always @(posedge clk) begin
    if (rst) begin
      read_enable_0 <= 1'b0;
      row_write_0 <= 1'b0;
    end
    else begin
      read_enable_0 <= read_valid & (read_bank == 3'd0);
      row_write_0 <= row_go & (row_bank == 3'd0);
    end
  end

  always @(posedge clk) begin
    read_address_0 <= read_address;
  end

  for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice_0
    (* keep *)
    always @(posedge clk) begin
      if (rst)
        read_select_0[slice] <= 1'b0;
      else
        read_select_0[slice] <= read_enable_0;
    end

    (* keep *)
    always @(posedge clk) begin
      row_select_0[slice] <= row_go & (row_bank == 3'd0);
    end

    assign write_data_0[32*slice+31:32*slice] = row_select_0[slice] ? static_row_data[32*slice+31:32*slice] :
                                                post_data[32*slice+31:32*slice];
    assign bus_0[32*slice+31:32*slice] = read_data_0[32*slice+31:32*slice] & {32{read_select_0[slice]}};
  end

  rsfp_data_bank u_data_bank_0 (
    .clk        (clk),
    .enable     (read_enable_0 | learn_write_0 | row_write_0),
    .write      (learn_write_0 | row_write_0),
    .address    (read_enable_0 ? read_address_0 : (row_write_0 ? row_address : learn_address)),
    .write_data (write_data_0),
    .read_data  (read_data_0)
  );

  // BANK 1
  reg         read_enable_1;
  reg [7:0]   read_address_1;
  reg [7:0]   read_select_1;
  reg         row_write_1;
  reg [7:0]   row_select_1;
  wire        learn_write_1 = learn_write & learn_banks[1];
  wire [255:0] read_data_1;
  wire [255:0] write_data_1;

  always @(posedge clk) begin
    if (rst) begin
      read_enable_1 <= 1'b0;
      row_write_1 <= 1'b0;
    end
    else begin
      read_enable_1 <= read_valid & (read_bank == 3'd1);
      row_write_1 <= row_go & (row_bank == 3'd1);
    end
  end

  always @(posedge clk) begin
    read_address_1 <= read_address;
  end

  for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice_1
    (* keep *)
    always @(posedge clk) begin
      if (rst)
        read_select_1[slice] <= 1'b0;
      else
        read_select_1[slice] <= read_enable_1;
    end

    (* keep *)
    always @(posedge clk) begin
      row_select_1[slice] <= row_go & (row_bank == 3'd1);
    end

    assign write_data_1[32*slice+31:32*slice] = row_select_1[slice] ? static_row_data[32*slice+31:32*slice] :
                                                post_data[256+32*slice+31:256+32*slice];
    assign bus_1[32*slice+31:32*slice] = read_data_1[32*slice+31:32*slice] & {32{read_select_1[slice]}};
  end

  rsfp_data_bank u_data_bank_1 (
    .clk        (clk),
    .enable     (read_enable_1 | learn_write_1 | row_write_1),
    .write      (learn_write_1 | row_write_1),
    .address    (read_enable_1 ? read_address_1 : (row_write_1 ? row_address : learn_address)),
    .write_data (write_data_1),
    .read_data  (read_data_1)
  );

  // BANK 2
  reg         read_enable_2;
  reg [7:0]   read_address_2;
  reg [7:0]   read_select_2;
  reg         row_write_2;
  reg [7:0]   row_select_2;
  wire        learn_write_2 = learn_write & learn_banks[2];
  wire [255:0] read_data_2;
  wire [255:0] write_data_2;

  always @(posedge clk) begin
    if (rst) begin
      read_enable_2 <= 1'b0;
      row_write_2 <= 1'b0;
    end
    else begin
      read_enable_2 <= read_valid & (read_bank == 3'd2);
      row_write_2 <= row_go & (row_bank == 3'd2);
    end
  end

  always @(posedge clk) begin
    read_address_2 <= read_address;
  end

  for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice_2
    (* keep *)
    always @(posedge clk) begin
      if (rst)
        read_select_2[slice] <= 1'b0;
      else
        read_select_2[slice] <= read_enable_2;
    end

    (* keep *)
    always @(posedge clk) begin
      row_select_2[slice] <= row_go & (row_bank == 3'd2);
    end

    assign write_data_2[32*slice+31:32*slice] = row_select_2[slice] ? static_row_data[32*slice+31:32*slice] :
                                                post_data[512+32*slice+31:512+32*slice];
    assign bus_2[32*slice+31:32*slice] = read_data_2[32*slice+31:32*slice] & {32{read_select_2[slice]}};
  end

  rsfp_data_bank u_data_bank_2 (
    .clk        (clk),
    .enable     (read_enable_2 | learn_write_2 | row_write_2),
    .write      (learn_write_2 | row_write_2),
    .address    (read_enable_2 ? read_address_2 : (row_write_2 ? row_address : learn_address)),
    .write_data (write_data_2),
    .read_data  (read_data_2)
  );

  // BANK 3
  reg         read_enable_3;
  reg [7:0]   read_address_3;
  reg [7:0]   read_select_3;
  reg         row_write_3;
  reg [7:0]   row_select_3;
  wire        learn_write_3 = learn_write & learn_banks[3];
  wire [255:0] read_data_3;
  wire [255:0] write_data_3;

  always @(posedge clk) begin
    if (rst) begin
      read_enable_3 <= 1'b0;
      row_write_3 <= 1'b0;
    end
    else begin
      read_enable_3 <= read_valid & (read_bank == 3'd3);
      row_write_3 <= row_go & (row_bank == 3'd3);
    end
  end

  always @(posedge clk) begin
    read_address_3 <= read_address;
  end

  for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice_3
    (* keep *)
    always @(posedge clk) begin
      if (rst)
        read_select_3[slice] <= 1'b0;
      else
        read_select_3[slice] <= read_enable_3;
    end

    (* keep *)
    always @(posedge clk) begin
      row_select_3[slice] <= row_go & (row_bank == 3'd3);
    end

    assign write_data_3[32*slice+31:32*slice] = row_select_3[slice] ? static_row_data[32*slice+31:32*slice] :
                                                post_data[768+32*slice+31:768+32*slice];
    assign bus_3[32*slice+31:32*slice] = read_data_3[32*slice+31:32*slice] & {32{read_select_3[slice]}};
  end

  rsfp_data_bank u_data_bank_3 (
    .clk        (clk),
    .enable     (read_enable_3 | learn_write_3 | row_write_3),
    .write      (learn_write_3 | row_write_3),
    .address    (read_enable_3 ? read_address_3 : (row_write_3 ? row_address : learn_address)),
    .write_data (write_data_3),
    .read_data  (read_data_3)
  );

  // BANK 4
  reg         read_enable_4;
  reg [7:0]   read_address_4;
  reg [7:0]   read_select_4;
  reg         row_write_4;
  reg [7:0]   row_select_4;
  wire        learn_write_4 = learn_write & learn_banks[4];
  wire [255:0] read_data_4;
  wire [255:0] write_data_4;

  always @(posedge clk) begin
    if (rst) begin
      read_enable_4 <= 1'b0;
      row_write_4 <= 1'b0;
    end
    else begin
      read_enable_4 <= read_valid & (read_bank == 3'd4);
      row_write_4 <= row_go & (row_bank == 3'd4);
    end
  end

  always @(posedge clk) begin
    read_address_4 <= read_address;
  end

  for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice_4
    (* keep *)
    always @(posedge clk) begin
      if (rst)
        read_select_4[slice] <= 1'b0;
      else
        read_select_4[slice] <= read_enable_4;
    end

    (* keep *)
    always @(posedge clk) begin
      row_select_4[slice] <= row_go & (row_bank == 3'd4);
    end

    assign write_data_4[32*slice+31:32*slice] = row_select_4[slice] ? static_row_data[32*slice+31:32*slice] :
                                                post_data[1024+32*slice+31:1024+32*slice];
    assign bus_4[32*slice+31:32*slice] = read_data_4[32*slice+31:32*slice] & {32{read_select_4[slice]}};
  end

  rsfp_data_bank u_data_bank_4 (
    .clk        (clk),
    .enable     (read_enable_4 | learn_write_4 | row_write_4),
    .write      (learn_write_4 | row_write_4),
    .address    (read_enable_4 ? read_address_4 : (row_write_4 ? row_address : learn_address)),
    .write_data (write_data_4),
    .read_data  (read_data_4)
  );

  // BANK 5
  reg         read_enable_5;
  reg [7:0]   read_address_5;
  reg [7:0]   read_select_5;
  reg         row_write_5;
  reg [7:0]   row_select_5;
  wire        learn_write_5 = learn_write & learn_banks[5];
  wire [255:0] read_data_5;
  wire [255:0] write_data_5;

  always @(posedge clk) begin
    if (rst) begin
      read_enable_5 <= 1'b0;
      row_write_5 <= 1'b0;
    end
    else begin
      read_enable_5 <= read_valid & (read_bank == 3'd5);
      row_write_5 <= row_go & (row_bank == 3'd5);
    end
  end

  always @(posedge clk) begin
    read_address_5 <= read_address;
  end

  for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice_5
    (* keep *)
    always @(posedge clk) begin
      if (rst)
        read_select_5[slice] <= 1'b0;
      else
        read_select_5[slice] <= read_enable_5;
    end

    (* keep *)
    always @(posedge clk) begin
      row_select_5[slice] <= row_go & (row_bank == 3'd5);
    end

    assign write_data_5[32*slice+31:32*slice] = row_select_5[slice] ? static_row_data[32*slice+31:32*slice] :
                                                post_data[1280+32*slice+31:1280+32*slice];
    assign bus_5[32*slice+31:32*slice] = read_data_5[32*slice+31:32*slice] & {32{read_select_5[slice]}};
  end

  rsfp_data_bank u_data_bank_5 (
    .clk        (clk),
    .enable     (read_enable_5 | learn_write_5 | row_write_5),
    .write      (learn_write_5 | row_write_5),
    .address    (read_enable_5 ? read_address_5 : (row_write_5 ? row_address : learn_address)),
    .write_data (write_data_5),
    .read_data  (read_data_5)
  );

  // SHARED READ BUS
  // Each bank drives its data only in the cycle after its own read, so the OR of the gated banks is the read word.
  assign read_bus = bus_0 | bus_1 | bus_2 | bus_3 | bus_4 | bus_5;

endmodule
