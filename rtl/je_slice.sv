module je_slice
  import je_pkg::*;
  import je_front_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         broadcast_valid,
  input  logic [1:0]                   broadcast_kind,
  input  logic                         broadcast_buffer,
  input  logic                         broadcast_first,
  input  logic                         broadcast_last,
  input  logic [255:0]                 broadcast_data,
  input  logic                         bra_valid,
  input  logic                         bra_first,
  input  logic                         bra_last,
  input  logic                         bra_buffer,
  input  logic [63:0]                  bra_data,
  output logic                         bra_credit,
  output logic                         hermite_request,
  input  logic                         hermite_grant,
  output logic                         hermite_valid,
  output logic                         hermite_first,
  output logic                         hermite_last,
  output logic [63:0]                  hermite_data,
  output logic [31:0]                  status,
  input  logic                         config_clear
);

  // scan chains are stitched in layout
  assign scan_out = '0;

  // input port registers
  logic         rst_n_q;
  logic         reset;
  logic         broadcast_valid_q;
  logic [1:0]   broadcast_kind_q;
  logic         broadcast_buffer_q;
  logic         broadcast_first_q;
  logic         broadcast_last_q;
  logic [255:0] broadcast_data_q;
  logic         bra_valid_q;
  logic         bra_first_q;
  logic         bra_last_q;
  logic         bra_buffer_q;
  logic [63:0]  bra_data_q;
  logic         hermite_grant_q;
  logic         config_clear_q;

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // the valid flops take the port reset itself, so a transfer in the first cycle after reset is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid_q <= 1'b0;
      bra_valid_q <= 1'b0;
      hermite_grant_q <= 1'b0;
      config_clear_q <= 1'b0;
    end else begin
      broadcast_valid_q <= broadcast_valid;
      bra_valid_q <= bra_valid;
      hermite_grant_q <= hermite_grant;
      config_clear_q <= config_clear;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_kind_q <= broadcast_kind;
    broadcast_buffer_q <= broadcast_buffer;
    broadcast_first_q <= broadcast_first;
    broadcast_last_q <= broadcast_last;
    broadcast_data_q <= broadcast_data;
    bra_first_q <= bra_first;
    bra_last_q <= bra_last;
    bra_buffer_q <= bra_buffer;
    bra_data_q <= bra_data;
  end

  // broadcast words
  logic        word_valid;
  logic        word_table;
  logic        word_buffer;
  logic [7:0]  word_address;
  logic [63:0] word_data;
  logic        batch_start;
  logic        batch_buffer;
  logic [7:0]  batch_ket_count;
  logic [7:0]  batch_word_count;
  logic        batch_written;
  logic        batch_written_buffer;
  logic        close;
  logic        close_buffer;
  logic        table_loading;

  je_broadcast_input u_broadcast (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .beat_valid           (broadcast_valid_q),
    .beat_kind            (broadcast_kind_q),
    .beat_buffer          (broadcast_buffer_q),
    .beat_first           (broadcast_first_q),
    .beat_last            (broadcast_last_q),
    .beat_data            (broadcast_data_q),
    .word_valid           (word_valid),
    .word_table           (word_table),
    .word_buffer          (word_buffer),
    .word_address         (word_address),
    .word_data            (word_data),
    .batch_start          (batch_start),
    .batch_buffer         (batch_buffer),
    .batch_ket_count      (batch_ket_count),
    .batch_word_count     (batch_word_count),
    .batch_written        (batch_written),
    .batch_written_buffer (batch_written_buffer),
    .close                (close),
    .close_buffer         (close_buffer),
    .table_loading        (table_loading)
  );

  // ket store
  logic        density_request;
  logic        density_buffer;
  logic [7:0]  density_address;
  logic [63:0] density_data;
  logic        record_request;
  logic        record_buffer;
  logic [7:0]  record_address;
  logic        record_grant;
  logic        record_valid;
  logic [63:0] record_data;

  je_ket_store u_ket_store (
    .clk             (clk),
    .reset           (reset),
    .write_valid     (word_valid && !word_table),
    .write_buffer    (word_buffer),
    .write_address   (word_address),
    .write_data      (word_data),
    .density_request (density_request),
    .density_buffer  (density_buffer),
    .density_address (density_address),
    .density_data    (density_data),
    .record_request  (record_request),
    .record_buffer   (record_buffer),
    .record_address  (record_address),
    .record_grant    (record_grant),
    .record_valid    (record_valid),
    .record_data     (record_data)
  );

  // boys table
  logic        table_request;
  logic [7:0]  table_address;
  logic        table_grant;
  logic [63:0] table_data;

  je_boys_table u_boys_table (
    .clk           (clk),
    .reset         (reset),
    .write_valid   (word_valid && word_table),
    .write_address (word_address),
    .write_data    (word_data),
    .read_request  (table_request),
    .read_address  (table_address),
    .read_grant    (table_grant),
    .read_data     (table_data)
  );

  // descriptors
  logic [1:0][63:0] slot_header;
  logic [1:0]       slot_buffer;
  logic [1:0][31:0] slot_px;
  logic [1:0][31:0] slot_py;
  logic [1:0][31:0] slot_pz;
  logic [1:0][31:0] slot_p;
  logic [1:0][31:0] slot_kb;
  logic             descriptor_start;
  logic             descriptor_done;
  logic             descriptor_slot;
  logic             descriptor_buffer;
  logic             e_valid;
  logic [63:0]      e_data;
  logic             e_slot;
  logic [5:0]       e_index;

  je_bra_input u_bra_input (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .word_valid        (bra_valid_q),
    .word_first        (bra_first_q),
    .word_last         (bra_last_q),
    .word_buffer       (bra_buffer_q),
    .word_data         (bra_data_q),
    .slot_header       (slot_header),
    .slot_buffer       (slot_buffer),
    .slot_px           (slot_px),
    .slot_py           (slot_py),
    .slot_pz           (slot_pz),
    .slot_p            (slot_p),
    .slot_kb           (slot_kb),
    .descriptor_start  (descriptor_start),
    .descriptor_done   (descriptor_done),
    .descriptor_slot   (descriptor_slot),
    .descriptor_buffer (descriptor_buffer),
    .e_valid           (e_valid),
    .e_data            (e_data),
    .e_slot            (e_slot),
    .e_index           (e_index)
  );

  // control
  logic        pair_contracted;
  logic        quartet_contracted;
  logic        slot_free;
  logic        slot_free_slot;
  logic        job_valid;
  logic        job_ready;
  ket_job_t    job;
  logic [31:0] status_next;

  je_slice_control u_control (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .batch_start          (batch_start),
    .batch_buffer         (batch_buffer),
    .batch_ket_count      (batch_ket_count),
    .batch_word_count     (batch_word_count),
    .batch_written        (batch_written),
    .batch_written_buffer (batch_written_buffer),
    .close                (close),
    .close_buffer         (close_buffer),
    .descriptor_start     (descriptor_start),
    .descriptor_done      (descriptor_done),
    .descriptor_slot      (descriptor_slot),
    .descriptor_buffer    (descriptor_buffer),
    .slot_header          (slot_header),
    .slot_buffer          (slot_buffer),
    .pair_contracted      (pair_contracted),
    .quartet_contracted   (quartet_contracted),
    .slot_free            (slot_free),
    .slot_free_slot       (slot_free_slot),
    .config_clear         (config_clear_q),
    .record_request       (record_request),
    .record_buffer        (record_buffer),
    .record_address       (record_address),
    .record_grant         (record_grant),
    .record_valid         (record_valid),
    .record_data          (record_data),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job                  (job),
    .status               (status_next)
  );

  // quartet setup and boys evaluation
  logic          setup_valid;
  logic          setup_ready;
  setup_result_t setup_result;

  je_setup u_setup (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job          (job),
    .slot_px      (slot_px),
    .slot_py      (slot_py),
    .slot_pz      (slot_pz),
    .slot_p       (slot_p),
    .slot_kb      (slot_kb),
    .result_valid (setup_valid),
    .result_ready (setup_ready),
    .result       (setup_result)
  );

  logic         quartet_valid;
  logic         quartet_ready;
  logic [31:0]  quartet_x;
  logic [31:0]  quartet_y;
  logic [31:0]  quartet_z;
  logic [159:0] quartet_seeds;
  logic [2:0]   quartet_l_bra;
  logic [2:0]   quartet_l_ket;
  logic         quartet_ket_buffer;
  logic [7:0]   quartet_density_address;
  logic         quartet_slot;
  logic         quartet_pair_first;
  logic         quartet_pair_last;
  logic         quartet_contract;

  je_boys u_boys (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .setup_valid             (setup_valid),
    .setup_ready             (setup_ready),
    .setup                   (setup_result),
    .table_loading           (table_loading),
    .table_request           (table_request),
    .table_address           (table_address),
    .table_grant             (table_grant),
    .table_data              (table_data),
    .quartet_valid           (quartet_valid),
    .quartet_ready           (quartet_ready),
    .quartet_x               (quartet_x),
    .quartet_y               (quartet_y),
    .quartet_z               (quartet_z),
    .quartet_seeds           (quartet_seeds),
    .quartet_l_bra           (quartet_l_bra),
    .quartet_l_ket           (quartet_l_ket),
    .quartet_ket_buffer      (quartet_ket_buffer),
    .quartet_density_address (quartet_density_address),
    .quartet_slot            (quartet_slot),
    .quartet_pair_first      (quartet_pair_first),
    .quartet_pair_last       (quartet_pair_last),
    .quartet_contract        (quartet_contract)
  );

  // recursion, contraction and return
  logic        back_hermite_request;
  logic        back_hermite_valid;
  logic        back_hermite_first;
  logic        back_hermite_last;
  logic [63:0] back_hermite_data;

  je_slice_back u_back (
    .clk                     (clk),
    .rst_n                   (rst_n_q),
    .scan_en                 (scan_en),
    .quartet_valid           (quartet_valid),
    .quartet_ready           (quartet_ready),
    .quartet_x               (quartet_x),
    .quartet_y               (quartet_y),
    .quartet_z               (quartet_z),
    .quartet_seeds           (quartet_seeds),
    .quartet_l_bra           (quartet_l_bra),
    .quartet_l_ket           (quartet_l_ket),
    .quartet_ket_buffer      (quartet_ket_buffer),
    .quartet_density_address (quartet_density_address),
    .quartet_slot            (quartet_slot),
    .quartet_pair_first      (quartet_pair_first),
    .quartet_pair_last       (quartet_pair_last),
    .quartet_contract        (quartet_contract),
    .quartet_pair_header     (slot_header[quartet_slot]),
    .e_valid                 (e_valid),
    .e_data                  (e_data),
    .e_slot                  (e_slot),
    .e_index                 (e_index),
    .density_request         (density_request),
    .density_buffer          (density_buffer),
    .density_address         (density_address),
    .density_data            (density_data),
    .quartet_contracted      (quartet_contracted),
    .pair_contracted         (pair_contracted),
    .slot_free               (slot_free),
    .slot_free_slot          (slot_free_slot),
    .hermite_request         (back_hermite_request),
    .hermite_grant           (hermite_grant_q),
    .hermite_valid           (back_hermite_valid),
    .hermite_first           (back_hermite_first),
    .hermite_last            (back_hermite_last),
    .hermite_data            (back_hermite_data)
  );

  // output port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bra_credit <= 1'b0;
      hermite_request <= 1'b0;
      hermite_valid <= 1'b0;
      status <= '0;
    end else begin
      bra_credit <= slot_free;
      hermite_request <= back_hermite_request;
      hermite_valid <= back_hermite_valid;
      status <= status_next;
    end
  end

  always_ff @(posedge clk) begin
    hermite_first <= back_hermite_first;
    hermite_last <= back_hermite_last;
    hermite_data <= back_hermite_data;
  end

endmodule
