// Carrier phase recovery top level

module cpr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic [511:0] sym_in_data,
  input  logic         sym_in_valid,
  output logic [511:0] sym_out_data,
  output logic         sym_out_valid,
  input  logic [575:0] soft_in_data,
  input  logic         soft_in_valid,
  output logic [575:0] soft_out_data,
  output logic         soft_out_valid,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // Report the tile's own number of test phases in CONFIG
  localparam int NUM_TEST_PHASES = 3;

  logic                core_reset;
  logic                tile_reset_n;
  logic                en;
  logic                pipeline_enable;
  logic                accept;
  logic                core_ready;
  logic [511:0]        feeder_data;
  logic                part_tag;
  logic                seed_tag;
  logic                out_tag;
  logic                even_write;
  logic                odd_write;
  logic                read_odd;
  logic [5:0]          dl1_even_address;
  logic [5:0]          dl1_odd_address;
  logic [5:0]          dl2_even_address;
  logic [5:0]          dl2_odd_address;
  logic [255:0]        west_write;
  logic [255:0]        east_write;
  logic [255:0]        dl1_west_even_data;
  logic [255:0]        dl1_west_odd_data;
  logic [255:0]        dl1_east_even_data;
  logic [255:0]        dl1_east_odd_data;
  logic [255:0]        dl2_west_even_data;
  logic [255:0]        dl2_west_odd_data;
  logic [255:0]        dl2_east_even_data;
  logic [255:0]        dl2_east_odd_data;
  logic [3:0][63:0]    dl1_west_read;
  logic [3:0][63:0]    dl1_east_read;
  logic [3:0][63:0]    dl2_west_read;
  logic [3:0][63:0]    dl2_east_read;
  logic [7:0][63:0]    tile_raw;
  logic [7:0][63:0]    tile_dl1;
  logic [7:0][63:0]    tile_dl2;
  logic [7:0][75:0]    tile_part;
  logic [7:0][46:0]    tile_total;
  logic [7:0][10:0]    tile_seedraw;
  logic [7:0][11:0]    tile_seed;
  logic [7:0][63:0]    tile_out;
  logic [15:0]         cfg_ring_inner;
  logic [15:0]         cfg_ring_outer;
  logic [2:0]          cfg_step;
  logic                settings_request;
  logic                settings_ack;
  logic [15:0]         transfer_ring_inner;
  logic [15:0]         transfer_ring_outer;
  logic [2:0]          transfer_step;
  logic                snapshot_request;
  logic                snapshot_ack;
  logic [31:0]         snapshot_count;
  logic [2:0]          later_slips;
  logic                first_slip;

  // Reset, en and the enable of every clock gate behind it
  cpr_core_control u_core_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .accept          (accept),
    .core_reset      (core_reset),
    .en              (en),
    .pipeline_enable (pipeline_enable)
  );

  assign tile_reset_n = !core_reset;

  // Feeder at the west end
  cpr_feeder u_feeder (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .core_ready   (core_ready),
    .sym_in_valid (sym_in_valid),
    .sym_in_data  (sym_in_data),
    .accept       (accept),
    .feeder_data  (feeder_data)
  );

  // Deal four lanes to each tile
  assign tile_raw = feeder_data;

  // Valid tags
  cpr_valid_tags u_valid_tags (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .pipeline_enable (pipeline_enable),
    .core_reset      (core_reset),
    .en              (en),
    .part_tag        (part_tag),
    .seed_tag        (seed_tag),
    .out_tag         (out_tag)
  );

  // Delay-line addresses, shared by both lines
  cpr_delay_address u_delay_address (
    .clk              (clk),
    .scan_mode        (scan_mode),
    .pipeline_enable  (pipeline_enable),
    .core_reset       (core_reset),
    .en               (en),
    .even_write       (even_write),
    .odd_write        (odd_write),
    .read_odd         (read_odd),
    .dl1_even_address (dl1_even_address),
    .dl1_odd_address  (dl1_odd_address),
    .dl2_even_address (dl2_even_address),
    .dl2_odd_address  (dl2_odd_address)
  );

  // Split the word by tile column: west tiles 0, 1, 6, 7 and east tiles 2, 3, 4, 5
  // The tiles stand in lane order around the spine (north row 0 to 3, south
  // row 7 to 4, both from west to east), so each half serves the two columns
  // beside it.
  assign west_write = {tile_raw[7], tile_raw[6], tile_raw[1], tile_raw[0]};
  assign east_write = {tile_raw[5], tile_raw[4], tile_raw[3], tile_raw[2]};

  // Delay line 1, west pair
  cpr_sram_64x256 u_dl1_west_even (
    .clk          (clk),
    .chip_enable  (pipeline_enable),
    .write_enable (even_write),
    .address      (dl1_even_address),
    .write_data   (west_write),
    .read_data    (dl1_west_even_data)
  );

  cpr_sram_64x256 u_dl1_west_odd (
    .clk          (clk),
    .chip_enable  (pipeline_enable),
    .write_enable (odd_write),
    .address      (dl1_odd_address),
    .write_data   (west_write),
    .read_data    (dl1_west_odd_data)
  );

  cpr_delay_read u_dl1_west_read (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .pipeline_enable (pipeline_enable),
    .read_odd        (read_odd),
    .even_data       (dl1_west_even_data),
    .odd_data        (dl1_west_odd_data),
    .read_data       (dl1_west_read)
  );

  // Delay line 1, east pair
  cpr_sram_64x256 u_dl1_east_even (
    .clk          (clk),
    .chip_enable  (pipeline_enable),
    .write_enable (even_write),
    .address      (dl1_even_address),
    .write_data   (east_write),
    .read_data    (dl1_east_even_data)
  );

  cpr_sram_64x256 u_dl1_east_odd (
    .clk          (clk),
    .chip_enable  (pipeline_enable),
    .write_enable (odd_write),
    .address      (dl1_odd_address),
    .write_data   (east_write),
    .read_data    (dl1_east_odd_data)
  );

  cpr_delay_read u_dl1_east_read (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .pipeline_enable (pipeline_enable),
    .read_odd        (read_odd),
    .even_data       (dl1_east_even_data),
    .odd_data        (dl1_east_odd_data),
    .read_data       (dl1_east_read)
  );

  // Delay line 2, west pair
  cpr_sram_64x256 u_dl2_west_even (
    .clk          (clk),
    .chip_enable  (pipeline_enable),
    .write_enable (even_write),
    .address      (dl2_even_address),
    .write_data   (west_write),
    .read_data    (dl2_west_even_data)
  );

  cpr_sram_64x256 u_dl2_west_odd (
    .clk          (clk),
    .chip_enable  (pipeline_enable),
    .write_enable (odd_write),
    .address      (dl2_odd_address),
    .write_data   (west_write),
    .read_data    (dl2_west_odd_data)
  );

  cpr_delay_read u_dl2_west_read (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .pipeline_enable (pipeline_enable),
    .read_odd        (read_odd),
    .even_data       (dl2_west_even_data),
    .odd_data        (dl2_west_odd_data),
    .read_data       (dl2_west_read)
  );

  // Delay line 2, east pair
  cpr_sram_64x256 u_dl2_east_even (
    .clk          (clk),
    .chip_enable  (pipeline_enable),
    .write_enable (even_write),
    .address      (dl2_even_address),
    .write_data   (east_write),
    .read_data    (dl2_east_even_data)
  );

  cpr_sram_64x256 u_dl2_east_odd (
    .clk          (clk),
    .chip_enable  (pipeline_enable),
    .write_enable (odd_write),
    .address      (dl2_odd_address),
    .write_data   (east_write),
    .read_data    (dl2_east_odd_data)
  );

  cpr_delay_read u_dl2_east_read (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .pipeline_enable (pipeline_enable),
    .read_odd        (read_odd),
    .even_data       (dl2_east_even_data),
    .odd_data        (dl2_east_odd_data),
    .read_data       (dl2_east_read)
  );

  // Return the delayed lanes to their tiles
  assign tile_dl1 = {dl1_west_read[3:2], dl1_east_read[3:0], dl1_west_read[1:0]};
  assign tile_dl2 = {dl2_west_read[3:2], dl2_east_read[3:0], dl2_west_read[1:0]};

  // Window combiner
  cpr_combiner u_combiner (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .pipeline_enable (pipeline_enable),
    .part_tag        (part_tag),
    .part_data       (tile_part),
    .total_data      (tile_total)
  );

  // Unwrap and slip count
  cpr_unwrap u_unwrap (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .pipeline_enable (pipeline_enable),
    .core_reset      (core_reset),
    .en              (en),
    .seed_tag        (seed_tag),
    .seedraw_data    (tile_seedraw),
    .seed_data       (tile_seed),
    .later_slips     (later_slips),
    .first_slip      (first_slip)
  );

  // Tiles
  cpr_tile u_tile0 (
    .clk            (clk),
    .rst_n          (tile_reset_n),
    .en             (pipeline_enable),
    .raw_data       (tile_raw[0]),
    .dl1_data       (tile_dl1[0]),
    .dl2_data       (tile_dl2[0]),
    .cfg_ring_inner (cfg_ring_inner),
    .cfg_ring_outer (cfg_ring_outer),
    .cfg_step       (cfg_step),
    .total_data     (tile_total[0]),
    .seed_data      (tile_seed[0]),
    .part_data      (tile_part[0]),
    .seedraw_data   (tile_seedraw[0]),
    .out_data       (tile_out[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  cpr_tile u_tile1 (
    .clk            (clk),
    .rst_n          (tile_reset_n),
    .en             (pipeline_enable),
    .raw_data       (tile_raw[1]),
    .dl1_data       (tile_dl1[1]),
    .dl2_data       (tile_dl2[1]),
    .cfg_ring_inner (cfg_ring_inner),
    .cfg_ring_outer (cfg_ring_outer),
    .cfg_step       (cfg_step),
    .total_data     (tile_total[1]),
    .seed_data      (tile_seed[1]),
    .part_data      (tile_part[1]),
    .seedraw_data   (tile_seedraw[1]),
    .out_data       (tile_out[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  cpr_tile u_tile2 (
    .clk            (clk),
    .rst_n          (tile_reset_n),
    .en             (pipeline_enable),
    .raw_data       (tile_raw[2]),
    .dl1_data       (tile_dl1[2]),
    .dl2_data       (tile_dl2[2]),
    .cfg_ring_inner (cfg_ring_inner),
    .cfg_ring_outer (cfg_ring_outer),
    .cfg_step       (cfg_step),
    .total_data     (tile_total[2]),
    .seed_data      (tile_seed[2]),
    .part_data      (tile_part[2]),
    .seedraw_data   (tile_seedraw[2]),
    .out_data       (tile_out[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  cpr_tile u_tile3 (
    .clk            (clk),
    .rst_n          (tile_reset_n),
    .en             (pipeline_enable),
    .raw_data       (tile_raw[3]),
    .dl1_data       (tile_dl1[3]),
    .dl2_data       (tile_dl2[3]),
    .cfg_ring_inner (cfg_ring_inner),
    .cfg_ring_outer (cfg_ring_outer),
    .cfg_step       (cfg_step),
    .total_data     (tile_total[3]),
    .seed_data      (tile_seed[3]),
    .part_data      (tile_part[3]),
    .seedraw_data   (tile_seedraw[3]),
    .out_data       (tile_out[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  cpr_tile u_tile4 (
    .clk            (clk),
    .rst_n          (tile_reset_n),
    .en             (pipeline_enable),
    .raw_data       (tile_raw[4]),
    .dl1_data       (tile_dl1[4]),
    .dl2_data       (tile_dl2[4]),
    .cfg_ring_inner (cfg_ring_inner),
    .cfg_ring_outer (cfg_ring_outer),
    .cfg_step       (cfg_step),
    .total_data     (tile_total[4]),
    .seed_data      (tile_seed[4]),
    .part_data      (tile_part[4]),
    .seedraw_data   (tile_seedraw[4]),
    .out_data       (tile_out[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  cpr_tile u_tile5 (
    .clk            (clk),
    .rst_n          (tile_reset_n),
    .en             (pipeline_enable),
    .raw_data       (tile_raw[5]),
    .dl1_data       (tile_dl1[5]),
    .dl2_data       (tile_dl2[5]),
    .cfg_ring_inner (cfg_ring_inner),
    .cfg_ring_outer (cfg_ring_outer),
    .cfg_step       (cfg_step),
    .total_data     (tile_total[5]),
    .seed_data      (tile_seed[5]),
    .part_data      (tile_part[5]),
    .seedraw_data   (tile_seedraw[5]),
    .out_data       (tile_out[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  cpr_tile u_tile6 (
    .clk            (clk),
    .rst_n          (tile_reset_n),
    .en             (pipeline_enable),
    .raw_data       (tile_raw[6]),
    .dl1_data       (tile_dl1[6]),
    .dl2_data       (tile_dl2[6]),
    .cfg_ring_inner (cfg_ring_inner),
    .cfg_ring_outer (cfg_ring_outer),
    .cfg_step       (cfg_step),
    .total_data     (tile_total[6]),
    .seed_data      (tile_seed[6]),
    .part_data      (tile_part[6]),
    .seedraw_data   (tile_seedraw[6]),
    .out_data       (tile_out[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  cpr_tile u_tile7 (
    .clk            (clk),
    .rst_n          (tile_reset_n),
    .en             (pipeline_enable),
    .raw_data       (tile_raw[7]),
    .dl1_data       (tile_dl1[7]),
    .dl2_data       (tile_dl2[7]),
    .cfg_ring_inner (cfg_ring_inner),
    .cfg_ring_outer (cfg_ring_outer),
    .cfg_step       (cfg_step),
    .total_data     (tile_total[7]),
    .seed_data      (tile_seed[7]),
    .part_data      (tile_part[7]),
    .seedraw_data   (tile_seedraw[7]),
    .out_data       (tile_out[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  // Output registers at the east end
  cpr_output u_output (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .pipeline_enable (pipeline_enable),
    .core_reset      (core_reset),
    .en              (en),
    .out_tag         (out_tag),
    .tile_out        (tile_out),
    .sym_out_data    (sym_out_data),
    .sym_out_valid   (sym_out_valid)
  );

  // Register file, bus side
  cpr_register_bus #(
    .NUM_TEST_PHASES (NUM_TEST_PHASES)
  ) u_register_bus (
    .apb_pclk            (apb_pclk),
    .apb_presetn         (apb_presetn),
    .scan_mode           (scan_mode),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .core_reset          (core_reset),
    .core_ready          (core_ready),
    .settings_ack        (settings_ack),
    .snapshot_ack        (snapshot_ack),
    .snapshot_count      (snapshot_count),
    .settings_request    (settings_request),
    .transfer_ring_inner (transfer_ring_inner),
    .transfer_ring_outer (transfer_ring_outer),
    .transfer_step       (transfer_step),
    .snapshot_request    (snapshot_request)
  );

  // Register file, core side
  cpr_register_core u_register_core (
    .clk                 (clk),
    .scan_mode           (scan_mode),
    .core_reset          (core_reset),
    .settings_request    (settings_request),
    .transfer_ring_inner (transfer_ring_inner),
    .transfer_ring_outer (transfer_ring_outer),
    .transfer_step       (transfer_step),
    .snapshot_request    (snapshot_request),
    .later_slips         (later_slips),
    .first_slip          (first_slip),
    .settings_ack        (settings_ack),
    .core_ready          (core_ready),
    .cfg_ring_inner      (cfg_ring_inner),
    .cfg_ring_outer      (cfg_ring_outer),
    .cfg_step            (cfg_step),
    .snapshot_ack        (snapshot_ack),
    .snapshot_count      (snapshot_count)
  );

  // Soft-bit pass-through
  cpr_pass_through u_pass_through (
    .clk            (clk),
    .scan_mode      (scan_mode),
    .core_reset     (core_reset),
    .soft_in_valid  (soft_in_valid),
    .soft_in_data   (soft_in_data),
    .soft_out_valid (soft_out_valid),
    .soft_out_data  (soft_out_data)
  );

  // Tie the top's own chains low until the flow stitches them
  assign scan_out[18:16] = '0;

endmodule
