module je_slice_back
  import je_pkg::*;
  import je_back_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         quartet_valid,
  output logic         quartet_ready,
  input  logic [31:0]  quartet_x,
  input  logic [31:0]  quartet_y,
  input  logic [31:0]  quartet_z,
  input  logic [159:0] quartet_seeds,
  input  logic [2:0]   quartet_l_bra,
  input  logic [2:0]   quartet_l_ket,
  input  logic         quartet_ket_buffer,
  input  logic [7:0]   quartet_density_address,
  input  logic         quartet_slot,
  input  logic         quartet_pair_first,
  input  logic         quartet_pair_last,
  input  logic         quartet_contract,
  input  logic [63:0]  quartet_pair_header,
  input  logic         e_valid,
  input  logic [63:0]  e_data,
  input  logic         e_slot,
  input  logic [5:0]   e_index,
  output logic         density_request,
  output logic         density_buffer,
  output logic [7:0]   density_address,
  input  logic [63:0]  density_data,
  output logic         quartet_contracted,
  output logic         pair_contracted,
  output logic         slot_free,
  output logic         slot_free_slot,
  output logic         hermite_request,
  input  logic         hermite_grant,
  output logic         hermite_valid,
  output logic         hermite_first,
  output logic         hermite_last,
  output logic [63:0]  hermite_data
);

  typedef struct packed {
    logic [2:0]  l_bra;
    logic [2:0]  l_ket;
    logic        ket_buffer;
    logic [7:0]  density_address;
    logic        slot;
    logic        pair_first;
    logic        pair_last;
    logic        contract;
    logic [63:0] pair_header;
  } record_meta_t;

  typedef struct packed {
    logic [31:0]  x;
    logic [31:0]  y;
    logic [31:0]  z;
    logic [159:0] seeds;
    record_meta_t meta;
  } record_t;

  // records waiting for the recursion, the head held until its operands are read
  record_t    record [2];
  logic       record_write;
  logic       record_read;
  logic [1:0] record_count;
  logic       record_pop;
  record_t    head;

  assign quartet_ready = rst_n && record_count != 2'd2;
  assign head = record[record_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= 1'b0;
      record_read <= 1'b0;
      record_count <= 2'd0;
    end else begin
      if (quartet_valid && quartet_ready) begin
        record_write <= !record_write;
      end
      if (record_pop) begin
        record_read <= !record_read;
      end
      record_count <= record_count + 2'(quartet_valid && quartet_ready) - 2'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (quartet_valid && quartet_ready) begin
      record[record_write].x <= quartet_x;
      record[record_write].y <= quartet_y;
      record[record_write].z <= quartet_z;
      record[record_write].seeds <= quartet_seeds;
      record[record_write].meta.l_bra <= quartet_l_bra;
      record[record_write].meta.l_ket <= quartet_l_ket;
      record[record_write].meta.ket_buffer <= quartet_ket_buffer;
      record[record_write].meta.density_address <= quartet_density_address;
      record[record_write].meta.slot <= quartet_slot;
      record[record_write].meta.pair_first <= quartet_pair_first;
      record[record_write].meta.pair_last <= quartet_pair_last;
      record[record_write].meta.contract <= quartet_contract;
      record[record_write].meta.pair_header <= quartet_pair_header;
    end
  end

  // records move through the R bank regions and the window halves in turn, both indexed by record parity
  typedef enum logic [1:0] {
    FREE,
    BUILDING,
    READY
  } region_state_t;

  typedef enum logic [1:0] {
    EMPTY,
    LOADING,
    LOADED
  } half_state_t;

  region_state_t region_state [2];
  half_state_t   half_state [2];
  record_meta_t  region_meta [2];
  record_meta_t  half_meta [2];
  logic          build_pointer;
  logic          load_pointer;
  logic          fetch_pointer;
  logic [1:0]    fetched;

  // recursion
  logic [2:0] head_order;
  logic       recursion_rows_busy;
  logic       recursion_operands_done;
  logic       recursion_idle;
  logic [1:0] recursion_region_done;
  logic       tensor_valid;
  logic       tensor_region;
  logic [4:0] tensor_word;
  logic [63:0] tensor_data;
  logic [63:0] tensor_mask;
  logic       build_start;
  logic       recursion_start;

  assign head_order = head.meta.l_bra + head.meta.l_ket;
  assign build_start = record_count != 2'd0 && region_state[build_pointer] == FREE && !recursion_rows_busy
                       && (!head.meta.contract || head_order != 3'd0 || recursion_idle);
  assign recursion_start = build_start && head.meta.contract;
  assign record_pop = (build_start && !(head.meta.contract && head_order != 3'd0)) || recursion_operands_done;

  je_recursion u_recursion (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (recursion_start),
    .order         (head_order),
    .region        (build_pointer),
    .x             (head.x),
    .y             (head.y),
    .z             (head.z),
    .seeds         (head.seeds),
    .rows_busy     (recursion_rows_busy),
    .operands_done (recursion_operands_done),
    .idle          (recursion_idle),
    .region_done   (recursion_region_done),
    .write_valid   (tensor_valid),
    .write_region  (tensor_region),
    .write_word    (tensor_word),
    .write_data    (tensor_data),
    .write_mask    (tensor_mask)
  );

  // window load
  logic       load_start;
  logic       load_busy;
  logic       load_read;
  logic       load_region;
  logic [4:0] load_word;
  logic       load_reads_done;
  logic [1:0] load_done;
  logic [4:0] load_words;
  logic       load_data_valid;
  logic [63:0] load_data;

  assign load_words = region_meta[load_pointer].contract
                      ? 5'((hermite_count(region_meta[load_pointer].l_bra + region_meta[load_pointer].l_ket) + 6'd1) >> 1)
                      : 5'd0;
  assign load_start = region_state[load_pointer] == READY && half_state[load_pointer] == EMPTY && !load_busy;

  // density words, fetched in contraction order
  logic       fetch_start;
  logic       fetch_busy;
  logic [4:0] fetch_words;
  logic       density_valid;
  logic [63:0] density_word;
  logic       density_pop;

  assign fetch_words = half_meta[fetch_pointer].contract
                       ? 5'((hermite_count(half_meta[fetch_pointer].l_ket) + 6'd1) >> 1)
                       : 5'd0;
  assign fetch_start = half_state[fetch_pointer] != EMPTY && !fetched[fetch_pointer] && !fetch_busy;

  je_density_fetch u_density (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (fetch_start),
    .buffer          (half_meta[fetch_pointer].ket_buffer),
    .address         (half_meta[fetch_pointer].density_address),
    .words           (fetch_words),
    .busy            (fetch_busy),
    .density_request (density_request),
    .density_buffer  (density_buffer),
    .density_address (density_address),
    .density_data    (density_data),
    .pop             (density_pop),
    .head_valid      (density_valid),
    .head            (density_word)
  );

  // contraction
  logic [1:0] half_loaded;
  logic       half_contract [2];
  logic [2:0] half_l_ket [2];
  logic       half_first [2];
  logic       half_last [2];
  logic [63:0] half_header [2];
  logic       half_slot [2];
  logic [1:0] half_free;
  logic       lane_half;
  logic [5:0] lane_index [LANES];
  logic [31:0] lane_term [LANES];
  logic       fold_idle;
  logic       transfer;
  logic [63:0] transfer_header;
  logic       transfer_slot;
  logic [5:0] transfer_terms;
  logic [3:0] transfer_sums;
  logic       fold_shift;
  logic [63:0] fold_head;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_loaded[half] = half_state[half] == LOADED;
      half_contract[half] = half_meta[half].contract;
      half_l_ket[half] = half_meta[half].l_ket;
      half_first[half] = half_meta[half].pair_first;
      half_last[half] = half_meta[half].pair_last;
      half_header[half] = half_meta[half].pair_header;
      half_slot[half] = half_meta[half].slot;
    end
  end

  je_contraction u_contraction (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .half_loaded        (half_loaded),
    .half_contract      (half_contract),
    .half_l_ket         (half_l_ket),
    .half_first         (half_first),
    .half_last          (half_last),
    .half_header        (half_header),
    .half_slot          (half_slot),
    .half_free          (half_free),
    .quartet_contracted (quartet_contracted),
    .pair_contracted    (pair_contracted),
    .density_valid      (density_valid),
    .density_word       (density_word),
    .density_pop        (density_pop),
    .lane_half          (lane_half),
    .lane_index         (lane_index),
    .lane_term          (lane_term),
    .fold_idle          (fold_idle),
    .transfer           (transfer),
    .transfer_header    (transfer_header),
    .transfer_slot      (transfer_slot),
    .transfer_terms     (transfer_terms),
    .transfer_sums      (transfer_sums),
    .fold_shift         (fold_shift),
    .fold_head          (fold_head)
  );

  // record flow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_pointer <= 1'b0;
      load_pointer <= 1'b0;
      fetch_pointer <= 1'b0;
      fetched <= 2'b00;
      for (int index = 0; index < 2; index++) begin
        region_state[index] <= FREE;
        half_state[index] <= EMPTY;
      end
    end else begin
      if (build_start) begin
        build_pointer <= !build_pointer;
        region_state[build_pointer] <= head.meta.contract ? BUILDING : READY;
      end
      for (int index = 0; index < 2; index++) begin
        if (recursion_region_done[index]) begin
          region_state[index] <= READY;
        end
      end

      if (load_start) begin
        load_pointer <= !load_pointer;
        half_state[load_pointer] <= (load_words == 5'd0) ? LOADED : LOADING;
        if (load_words == 5'd0) begin
          region_state[load_pointer] <= FREE;
        end
      end
      if (load_reads_done) begin
        region_state[load_region] <= FREE;
      end
      for (int index = 0; index < 2; index++) begin
        if (load_done[index]) begin
          half_state[index] <= LOADED;
        end
        if (half_free[index]) begin
          half_state[index] <= EMPTY;
          fetched[index] <= 1'b0;
        end
      end

      if (fetch_start) begin
        fetch_pointer <= !fetch_pointer;
        fetched[fetch_pointer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build_start) begin
      region_meta[build_pointer] <= head.meta;
    end
    if (load_start) begin
      half_meta[load_pointer] <= region_meta[load_pointer];
    end
  end

  je_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_start      (load_start),
    .load_half       (load_pointer),
    .load_words      (load_words),
    .load_busy       (load_busy),
    .load_read       (load_read),
    .load_region     (load_region),
    .load_word       (load_word),
    .load_reads_done (load_reads_done),
    .load_done       (load_done),
    .load_data_valid (load_data_valid),
    .load_data       (load_data),
    .lane_half       (lane_half),
    .lane_index      (lane_index),
    .lane_term       (lane_term)
  );

  // R banks
  logic        drain_e_read;
  logic        drain_e_slot;
  logic [5:0]  drain_e_index;
  logic        drain_e_granted;
  logic [63:0] drain_data;

  je_rbank u_rbank (
    .clk              (clk),
    .rst_n            (rst_n),
    .e_valid          (e_valid),
    .e_slot           (e_slot),
    .e_index          (e_index),
    .e_data           (e_data),
    .tensor_valid     (tensor_valid),
    .tensor_region    (tensor_region),
    .tensor_word      (tensor_word),
    .tensor_data      (tensor_data),
    .tensor_mask      (tensor_mask),
    .load_valid       (load_read),
    .load_region      (load_region),
    .load_word        (load_word),
    .drain_valid      (drain_e_read),
    .drain_slot       (drain_e_slot),
    .drain_index      (drain_e_index),
    .drain_granted    (drain_e_granted),
    .load_data_valid  (load_data_valid),
    .load_data        (load_data),
    .drain_data       (drain_data)
  );

  // fold and J queue
  logic        ready_valid;
  logic [63:0] ready_header;
  logic        ready_slot;
  logic [5:0]  ready_terms;
  logic        ready_pop;
  logic        j_read;
  logic [63:0] j_data;

  je_jstore u_jstore (
    .clk             (clk),
    .rst_n           (rst_n),
    .transfer        (transfer),
    .transfer_header (transfer_header),
    .transfer_slot   (transfer_slot),
    .transfer_terms  (transfer_terms),
    .transfer_sums   (transfer_sums),
    .fold_idle       (fold_idle),
    .fold_shift      (fold_shift),
    .fold_head       (fold_head),
    .ready_valid     (ready_valid),
    .ready_header    (ready_header),
    .ready_slot      (ready_slot),
    .ready_terms     (ready_terms),
    .ready_pop       (ready_pop),
    .read_valid      (j_read),
    .read_data       (j_data)
  );

  je_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .ready_valid     (ready_valid),
    .ready_header    (ready_header),
    .ready_slot      (ready_slot),
    .ready_terms     (ready_terms),
    .ready_pop       (ready_pop),
    .j_read          (j_read),
    .j_data          (j_data),
    .e_read          (drain_e_read),
    .e_slot          (drain_e_slot),
    .e_index         (drain_e_index),
    .e_granted       (drain_e_granted),
    .e_data          (drain_data),
    .slot_free       (slot_free),
    .slot_free_slot  (slot_free_slot),
    .hermite_request (hermite_request),
    .hermite_grant   (hermite_grant),
    .hermite_valid   (hermite_valid),
    .hermite_first   (hermite_first),
    .hermite_last    (hermite_last),
    .hermite_data    (hermite_data)
  );

`ifndef SYNTHESIS
  // a netlist around this RTL starts anywhere, so checks wait for a reset held for eight cycles
  bit [3:0] reset_cycles = '0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles != 4'd8) begin
        reset_cycles <= reset_cycles + 1'b1;
      end
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 4'd8) begin
      assert (!(recursion_start && head_order > 3'(MAX_L)))
      else $error("quartet of order %0d reached the recursion", head_order);
    end
  end
`endif

endmodule
