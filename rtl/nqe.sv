module nqe #(
  parameter int QUEUE_PAIRS = 44
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          pcie_rx_valid,
  output logic          pcie_rx_ready,
  input  logic          pcie_rx_sop,
  input  logic          pcie_rx_eop,
  input  logic [127:0]  pcie_rx_hdr,
  input  logic [255:0]  pcie_rx_data,

  output logic          pcie_tx_valid,
  input  logic          pcie_tx_ready,
  output logic          pcie_tx_sop,
  output logic          pcie_tx_eop,
  output logic [127:0]  pcie_tx_hdr,
  output logic [255:0]  pcie_tx_data,

  output logic          pcie_engine_up,

  output logic [7:0]    be_cmd_valid,
  output logic [7:0]    be_cmd_sop,
  output logic [1023:0] be_cmd_data,
  input  logic [7:0]    be_cmd_credit,
  output logic [7:0]    be_link_up,

  input  logic          ret_valid,
  output logic          ret_ready,
  input  logic [63:0]   ret_data,
  output logic          ret_evt_valid,
  output logic [15:0]   ret_evt_data,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic reset;
  logic unused_scan;

  // configuration and settings
  logic                         packet_valid;
  logic                         packet_ready;
  logic [63:0]                  packet;
  logic                         context_write;
  logic                         context_cq;
  logic                         context_attributes;
  logic [5:0]                   context_queue;
  logic [51:0]                  context_value;
  logic                         queue_enable;
  logic                         queue_disable;
  logic                         queue_cq;
  logic [5:0]                   queue_number;
  logic [7:0]                   high_weight;
  logic [7:0]                   medium_weight;
  logic [7:0]                   low_weight;
  logic [7:0]                   threshold;
  logic [7:0]                   time_limit;
  logic [16:0]                  tick_cycles;
  logic [1:0]                   doorbell_stride;
  logic                         read_256;
  logic                         function_mask;
  logic [3:0]                   event_valid;
  logic [63:0]                  event_data;

  // queue state
  logic [QUEUE_PAIRS-1:0]       sq_enabled;
  logic [QUEUE_PAIRS-1:0]       sq_draining;
  logic [QUEUE_PAIRS-1:0]       sq_cq_enabled;
  logic [QUEUE_PAIRS-1:0]       cq_bound;
  logic [QUEUE_PAIRS-1:0]       cq_enabled;
  logic [QUEUE_PAIRS-1:0]       cq_draining;
  logic                         admin_room;
  logic [QUEUE_PAIRS-1:0]       fetch_eligible;
  logic [QUEUE_PAIRS-1:0]       dispatch_eligible;
  logic [QUEUE_PAIRS-1:0]       fetch_hold;
  logic [QUEUE_PAIRS-1:0]       read_open;
  logic [QUEUE_PAIRS-1:0][1:0]  read_slot;
  logic [QUEUE_PAIRS-1:0][1:0]  head_slot;
  logic [QUEUE_PAIRS-1:0][1:0]  queue_class;
  logic [QUEUE_PAIRS-1:0][2:0]  slots_used;
  logic [QUEUE_PAIRS-1:0][11:0] tail_pointer;
  logic [QUEUE_PAIRS-1:0][11:0] fetch_pointer;
  logic [QUEUE_PAIRS-1:0][11:0] head_pointer;

  // inbound
  logic         tail_doorbell;
  logic         head_doorbell;
  logic [5:0]   doorbell_queue;
  logic [11:0]  doorbell_value;
  logic         table_write;
  logic [5:0]   table_vector;
  logic [1:0]   table_dword;
  logic [31:0]  table_data;
  logic         bank_write_valid;
  logic [1:0]   bank_write_slot;
  logic         bank_write_half;
  logic [5:0]   bank_write_queue;
  logic [255:0] bank_write_data;
  logic         arrival_valid;
  logic [QUEUE_PAIRS-1:0] arrival_select;
  logic         read_error_valid;
  logic [5:0]   read_error_queue;
  logic [2:0]   read_error_status;

  // fetch
  logic         sq_context_busy;
  logic         sq_context_read;
  logic [5:0]   sq_context_queue;
  logic [51:0]  sq_base;
  logic [11:0]  sq_size;
  logic         read_valid;
  logic         read_ready;
  logic [63:0]  read_address;
  logic [2:0]   read_entries;
  logic [5:0]   read_queue;
  logic         issue_valid;
  logic [5:0]   issue_queue;
  logic [2:0]   issue_entries;

  // grant and dispatch
  logic         grant_now;
  logic         grant_valid;
  logic [5:0]   grant_queue;
  logic [QUEUE_PAIRS-1:0] grant_select;
  logic         take_valid;
  logic [5:0]   grant_cq;
  logic         grant_clash;
  logic         grant_last;
  logic [QUEUE_PAIRS-1:0] cq_one_left;
  logic         grant_fire;
  logic         fire_valid;
  logic [5:0]   fire_cq;
  logic         resources_ready;
  logic         aer_request;
  logic         aer_grant;
  logic         aer_return;
  logic         loss_valid;
  logic [5:0]   loss_cq;
  logic         refresh_valid;
  logic [5:0]   refresh_cq;
  logic         refresh_room;
  logic         refresh_request;
  logic [5:0]   refresh_request_cq;
  logic         bank_read_valid;
  logic [1:0]   bank_read_slot;
  logic [5:0]   bank_read_queue;
  logic [511:0] bank_read_data;
  logic [7:0]   link_available;
  logic [7:0]   link_load;
  logic [511:0] link_command;

  // completion
  logic [7:0]   lookup_tag;
  logic         lookup_outstanding;
  logic         map_read;
  logic [7:0]   map_read_tag;
  logic         map_write_busy;
  logic [28:0]  map_data;
  logic         tag_free_valid;
  logic [7:0]   tag_free;
  logic         cq_context_busy;
  logic         cq_context_read;
  logic [5:0]   cq_context_queue;
  logic [51:0]  cq_base;
  logic [5:0]   cq_vector;
  logic         cq_interrupt;
  logic         complete_valid;
  logic [5:0]   complete_queue;
  logic         post_valid;
  logic [5:0]   post_cq;
  logic [11:0]  post_tail;
  logic         post_phase;
  logic         entry_left;

  // outbound
  logic         completion_valid;
  logic         completion_ready;
  logic [63:0]  completion_address;
  logic [127:0] completion_entry;
  logic [5:0]   completion_vector;
  logic         completion_interrupt;
  logic         completion_admin;
  logic         message_valid;
  logic         message_ready;
  logic [63:0]  message_address;
  logic [31:0]  message_data;
  logic         sent_valid;
  logic [5:0]   sent_vector;
  logic         sent_admin;

  // reset and link state
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  always_ff @(posedge clk) begin
    pcie_engine_up <= !reset;
    be_link_up     <= {8{!reset}};
  end

  assign scan_out    = 16'd0;
  assign unused_scan = ^scan_in;

  // a completion write leaving on pcie_tx, for the CQ drain count
  always_ff @(posedge clk) begin
    entry_left <= pcie_tx_valid && pcie_tx_ready && pcie_tx_hdr[7:0] == 8'h60 && pcie_tx_hdr[17:8] == 10'd4;
  end

  nqe_rx #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_rx (
    .clk                 (clk),
    .reset               (reset),
    .pcie_rx_valid       (pcie_rx_valid),
    .pcie_rx_ready       (pcie_rx_ready),
    .pcie_rx_sop         (pcie_rx_sop),
    .pcie_rx_eop         (pcie_rx_eop),
    .pcie_rx_hdr         (pcie_rx_hdr),
    .pcie_rx_data        (pcie_rx_data),
    .doorbell_stride     (doorbell_stride),
    .sq_enabled          (sq_enabled),
    .cq_enabled          (cq_enabled),
    .read_open           (read_open),
    .read_slot           (read_slot),
    .tail_doorbell       (tail_doorbell),
    .head_doorbell       (head_doorbell),
    .doorbell_queue      (doorbell_queue),
    .doorbell_value      (doorbell_value),
    .table_write         (table_write),
    .table_vector        (table_vector),
    .table_dword         (table_dword),
    .table_data          (table_data),
    .bank_write_valid    (bank_write_valid),
    .bank_write_slot     (bank_write_slot),
    .bank_write_half     (bank_write_half),
    .bank_write_queue    (bank_write_queue),
    .bank_write_data     (bank_write_data),
    .arrival_valid       (arrival_valid),
    .arrival_select      (arrival_select),
    .read_error_valid    (read_error_valid),
    .read_error_queue    (read_error_queue),
    .read_error_status   (read_error_status),
    .event_valid         (event_valid[0]),
    .event_data          (event_data[15:0])
  );

  nqe_sq_state #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_sq_state (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .context_write       (context_write),
    .context_cq          (context_cq),
    .context_attributes  (context_attributes),
    .context_queue       (context_queue),
    .context_value       (context_value[19:0]),
    .queue_enable        (queue_enable),
    .queue_disable       (queue_disable),
    .queue_cq            (queue_cq),
    .queue_number        (queue_number),
    .cq_enabled          (cq_enabled),
    .tail_doorbell       (tail_doorbell),
    .doorbell_queue      (doorbell_queue),
    .doorbell_value      (doorbell_value),
    .arrival_valid       (arrival_valid),
    .arrival_select      (arrival_select),
    .read_error_valid    (read_error_valid),
    .read_error_queue    (read_error_queue),
    .read_error_status   (read_error_status),
    .fetch_hold          (fetch_hold),
    .issue_valid         (issue_valid),
    .issue_queue         (issue_queue),
    .issue_entries       (issue_entries),
    .grant_valid         (grant_valid),
    .bank_write_valid    (bank_write_valid),
    .bank_write_slot     (bank_write_slot),
    .grant_select        (grant_select),
    .grant_clash         (grant_clash),
    .grant_cq            (grant_cq),
    .grant_last          (grant_last),
    .cq_one_left         (cq_one_left),
    .loss_valid          (loss_valid),
    .loss_cq             (loss_cq),
    .refresh_valid       (refresh_valid),
    .refresh_cq          (refresh_cq),
    .refresh_room        (refresh_room),
    .refresh_request     (refresh_request),
    .refresh_request_cq  (refresh_request_cq),
    .complete_valid      (complete_valid),
    .complete_queue      (complete_queue),
    .sq_enabled          (sq_enabled),
    .sq_draining         (sq_draining),
    .sq_cq_enabled       (sq_cq_enabled),
    .cq_bound            (cq_bound),
    .fetch_eligible      (fetch_eligible),
    .dispatch_eligible   (dispatch_eligible),
    .read_open           (read_open),
    .read_slot           (read_slot),
    .head_slot           (head_slot),
    .queue_class         (queue_class),
    .slots_used          (slots_used),
    .tail_pointer        (tail_pointer),
    .fetch_pointer       (fetch_pointer),
    .head_pointer        (head_pointer),
    .event_valid         (event_valid[1]),
    .event_data          (event_data[31:16])
  );

  nqe_fetch #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_fetch (
    .clk            (clk),
    .reset          (reset),
    .fetch_eligible (fetch_eligible),
    .sq_enabled     (sq_enabled),
    .tail_pointer   (tail_pointer),
    .fetch_pointer  (fetch_pointer),
    .slots_used     (slots_used),
    .read_256       (read_256),
    .fetch_hold     (fetch_hold),
    .context_busy   (sq_context_busy),
    .context_read   (sq_context_read),
    .context_queue  (sq_context_queue),
    .context_base   (sq_base),
    .context_size   (sq_size),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_address   (read_address),
    .read_entries   (read_entries),
    .read_queue     (read_queue),
    .issue_valid    (issue_valid),
    .issue_queue    (issue_queue),
    .issue_entries  (issue_entries)
  );

  nqe_arbiter #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_arbiter (
    .clk               (clk),
    .reset             (reset),
    .dispatch_eligible (dispatch_eligible),
    .queue_class       (queue_class),
    .high_weight       (high_weight),
    .medium_weight     (medium_weight),
    .low_weight        (low_weight),
    .resources_ready   (resources_ready),
    .aer_request       (aer_request),
    .aer_room          (admin_room),
    .aer_grant         (aer_grant),
    .grant_fire        (grant_fire),
    .grant_now         (grant_now),
    .grant_valid       (grant_valid),
    .grant_queue       (grant_queue),
    .grant_select      (grant_select),
    .take_valid        (take_valid)
  );

  nqe_prefetch u_prefetch (
    .clk         (clk),
    .reset       (reset),
    .write_valid (bank_write_valid),
    .write_slot  (bank_write_slot),
    .write_half  (bank_write_half),
    .write_queue (bank_write_queue),
    .write_data  (bank_write_data),
    .read_valid  (bank_read_valid),
    .read_slot   (bank_read_slot),
    .read_queue  (bank_read_queue),
    .read_data   (bank_read_data)
  );

  nqe_dispatch #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_dispatch (
    .clk                (clk),
    .reset              (reset),
    .grant_now          (grant_now),
    .grant_valid        (grant_valid),
    .grant_queue        (grant_queue),
    .grant_select       (grant_select),
    .take_valid         (take_valid),
    .grant_cq           (grant_cq),
    .head_slot          (head_slot),
    .resources_ready    (resources_ready),
    .grant_fire         (grant_fire),
    .fire_valid         (fire_valid),
    .fire_cq            (fire_cq),
    .grant_clash        (grant_clash),
    .read_valid         (bank_read_valid),
    .read_slot          (bank_read_slot),
    .read_queue         (bank_read_queue),
    .read_data          (bank_read_data),
    .link_available     (link_available),
    .link_load          (link_load),
    .link_command       (link_command),
    .aer_return         (aer_return),
    .lookup_tag         (lookup_tag),
    .lookup_outstanding (lookup_outstanding),
    .map_read           (map_read),
    .map_read_tag       (map_read_tag),
    .map_write_busy     (map_write_busy),
    .map_data           (map_data),
    .tag_free_valid     (tag_free_valid),
    .tag_free           (tag_free)
  );

  // back-end links, link 0 at the north end of the east edge
  nqe_be_link u_be_link_0 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .load      (link_load[0]),
    .command   (link_command),
    .credit    (be_cmd_credit[0]),
    .available (link_available[0]),
    .be_valid  (be_cmd_valid[0]),
    .be_sop    (be_cmd_sop[0]),
    .be_data   (be_cmd_data[127:0])
  );

  nqe_be_link u_be_link_1 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .load      (link_load[1]),
    .command   (link_command),
    .credit    (be_cmd_credit[1]),
    .available (link_available[1]),
    .be_valid  (be_cmd_valid[1]),
    .be_sop    (be_cmd_sop[1]),
    .be_data   (be_cmd_data[255:128])
  );

  nqe_be_link u_be_link_2 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .load      (link_load[2]),
    .command   (link_command),
    .credit    (be_cmd_credit[2]),
    .available (link_available[2]),
    .be_valid  (be_cmd_valid[2]),
    .be_sop    (be_cmd_sop[2]),
    .be_data   (be_cmd_data[383:256])
  );

  nqe_be_link u_be_link_3 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .load      (link_load[3]),
    .command   (link_command),
    .credit    (be_cmd_credit[3]),
    .available (link_available[3]),
    .be_valid  (be_cmd_valid[3]),
    .be_sop    (be_cmd_sop[3]),
    .be_data   (be_cmd_data[511:384])
  );

  nqe_be_link u_be_link_4 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .load      (link_load[4]),
    .command   (link_command),
    .credit    (be_cmd_credit[4]),
    .available (link_available[4]),
    .be_valid  (be_cmd_valid[4]),
    .be_sop    (be_cmd_sop[4]),
    .be_data   (be_cmd_data[639:512])
  );

  nqe_be_link u_be_link_5 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .load      (link_load[5]),
    .command   (link_command),
    .credit    (be_cmd_credit[5]),
    .available (link_available[5]),
    .be_valid  (be_cmd_valid[5]),
    .be_sop    (be_cmd_sop[5]),
    .be_data   (be_cmd_data[767:640])
  );

  nqe_be_link u_be_link_6 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .load      (link_load[6]),
    .command   (link_command),
    .credit    (be_cmd_credit[6]),
    .available (link_available[6]),
    .be_valid  (be_cmd_valid[6]),
    .be_sop    (be_cmd_sop[6]),
    .be_data   (be_cmd_data[895:768])
  );

  nqe_be_link u_be_link_7 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .load      (link_load[7]),
    .command   (link_command),
    .credit    (be_cmd_credit[7]),
    .available (link_available[7]),
    .be_valid  (be_cmd_valid[7]),
    .be_sop    (be_cmd_sop[7]),
    .be_data   (be_cmd_data[1023:896])
  );

  nqe_poster #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_poster (
    .clk                  (clk),
    .reset                (reset),
    .ret_valid            (ret_valid),
    .ret_ready            (ret_ready),
    .ret_data             (ret_data),
    .packet_valid         (packet_valid),
    .packet_ready         (packet_ready),
    .packet               (packet),
    .lookup_tag           (lookup_tag),
    .lookup_outstanding   (lookup_outstanding),
    .map_read             (map_read),
    .map_read_tag         (map_read_tag),
    .map_write_busy       (map_write_busy),
    .map_data             (map_data),
    .tag_free_valid       (tag_free_valid),
    .tag_free             (tag_free),
    .aer_request          (aer_request),
    .aer_room             (admin_room),
    .aer_grant            (aer_grant),
    .cq_context_busy      (cq_context_busy),
    .cq_read              (cq_context_read),
    .cq_read_queue        (cq_context_queue),
    .cq_base              (cq_base),
    .cq_vector            (cq_vector),
    .cq_interrupt         (cq_interrupt),
    .complete_valid       (complete_valid),
    .complete_queue       (complete_queue),
    .post_valid           (post_valid),
    .post_cq              (post_cq),
    .post_tail            (post_tail),
    .post_phase           (post_phase),
    .head_pointer         (head_pointer),
    .completion_valid     (completion_valid),
    .completion_ready     (completion_ready),
    .completion_address   (completion_address),
    .completion_entry     (completion_entry),
    .completion_vector    (completion_vector),
    .completion_interrupt (completion_interrupt),
    .completion_admin     (completion_admin),
    .event_valid          (event_valid[2]),
    .event_data           (event_data[47:32])
  );

  nqe_cq_state #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_cq_state (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .context_write       (context_write),
    .context_cq          (context_cq),
    .context_attributes  (context_attributes),
    .context_queue       (context_queue),
    .context_size        (context_value[11:0]),
    .queue_enable        (queue_enable),
    .queue_disable       (queue_disable),
    .queue_cq            (queue_cq),
    .queue_number        (queue_number),
    .head_doorbell       (head_doorbell),
    .doorbell_queue      (doorbell_queue),
    .doorbell_value      (doorbell_value),
    .fire_valid          (fire_valid),
    .fire_cq             (fire_cq),
    .grant_last          (grant_last),
    .aer_take            (take_valid),
    .aer_return          (aer_return),
    .refresh_request     (refresh_request),
    .refresh_request_cq  (refresh_request_cq),
    .post_valid          (post_valid),
    .post_cq             (post_cq),
    .post_tail           (post_tail),
    .post_phase          (post_phase),
    .entry_built         (complete_valid),
    .entry_left          (entry_left),
    .cq_enabled          (cq_enabled),
    .cq_draining         (cq_draining),
    .admin_room          (admin_room),
    .cq_one_left         (cq_one_left),
    .loss_valid          (loss_valid),
    .loss_cq             (loss_cq),
    .refresh_valid       (refresh_valid),
    .refresh_cq          (refresh_cq),
    .refresh_room        (refresh_room),
    .event_valid         (event_valid[3]),
    .event_data          (event_data[63:48])
  );

  nqe_coalescer #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_coalescer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .sent_valid      (sent_valid),
    .sent_vector     (sent_vector),
    .sent_admin      (sent_admin),
    .table_write     (table_write),
    .table_vector    (table_vector),
    .table_dword     (table_dword),
    .table_data      (table_data),
    .threshold       (threshold),
    .time_limit      (time_limit),
    .tick_cycles     (tick_cycles),
    .function_mask   (function_mask),
    .message_valid   (message_valid),
    .message_ready   (message_ready),
    .message_address (message_address),
    .message_data    (message_data)
  );

  nqe_context u_context (
    .clk                (clk),
    .context_write      (context_write),
    .context_cq         (context_cq),
    .context_attributes (context_attributes),
    .context_queue      (context_queue),
    .context_value      (context_value),
    .sq_busy            (sq_context_busy),
    .sq_read            (sq_context_read),
    .sq_read_queue      (sq_context_queue),
    .sq_base            (sq_base),
    .sq_size            (sq_size),
    .cq_busy            (cq_context_busy),
    .cq_read            (cq_context_read),
    .cq_read_queue      (cq_context_queue),
    .cq_base            (cq_base),
    .cq_vector          (cq_vector),
    .cq_interrupt       (cq_interrupt)
  );

  nqe_config #(
    .QUEUE_PAIRS (QUEUE_PAIRS)
  ) u_config (
    .clk                (clk),
    .reset              (reset),
    .packet_valid       (packet_valid),
    .packet_ready       (packet_ready),
    .packet             (packet),
    .sq_enabled         (sq_enabled),
    .sq_draining        (sq_draining),
    .sq_cq_enabled      (sq_cq_enabled),
    .cq_enabled         (cq_enabled),
    .cq_draining        (cq_draining),
    .cq_bound           (cq_bound),
    .context_write      (context_write),
    .context_cq         (context_cq),
    .context_attributes (context_attributes),
    .context_queue      (context_queue),
    .context_value      (context_value),
    .queue_enable       (queue_enable),
    .queue_disable      (queue_disable),
    .queue_cq           (queue_cq),
    .queue_number       (queue_number),
    .high_weight        (high_weight),
    .medium_weight      (medium_weight),
    .low_weight         (low_weight),
    .threshold          (threshold),
    .time_limit         (time_limit),
    .tick_cycles        (tick_cycles),
    .doorbell_stride    (doorbell_stride),
    .read_256           (read_256),
    .function_mask      (function_mask),
    .event_valid        (event_valid),
    .event_data         (event_data),
    .ret_evt_valid      (ret_evt_valid),
    .ret_evt_data       (ret_evt_data)
  );

  nqe_tx u_tx (
    .clk                  (clk),
    .reset                (reset),
    .completion_valid     (completion_valid),
    .completion_ready     (completion_ready),
    .completion_address   (completion_address),
    .completion_entry     (completion_entry),
    .completion_vector    (completion_vector),
    .completion_interrupt (completion_interrupt),
    .completion_admin     (completion_admin),
    .message_valid        (message_valid),
    .message_ready        (message_ready),
    .message_address      (message_address),
    .message_data         (message_data),
    .read_valid           (read_valid),
    .read_ready           (read_ready),
    .read_address         (read_address),
    .read_entries         (read_entries),
    .read_queue           (read_queue),
    .sent_valid           (sent_valid),
    .sent_vector          (sent_vector),
    .sent_admin           (sent_admin),
    .pcie_tx_valid        (pcie_tx_valid),
    .pcie_tx_ready        (pcie_tx_ready),
    .pcie_tx_sop          (pcie_tx_sop),
    .pcie_tx_eop          (pcie_tx_eop),
    .pcie_tx_hdr          (pcie_tx_hdr),
    .pcie_tx_data         (pcie_tx_data)
  );

endmodule
