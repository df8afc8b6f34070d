package sntl_pkg;

  // pools
  localparam int N_CHUNKS = 256;
  localparam int N_CONTEXTS = 512;
  localparam int N_CIDS = 1024;
  localparam int CHUNK_ENTRIES = 8;
  localparam int MAX_DESCRIPTORS = 8;
  localparam int MAX_FRAGMENTS = 4095;
  localparam int CQ_CREDITS = 256;

  // descriptor-store read port
  localparam int DSR_LATENCY = 4;

  // scan
  localparam int SCAN_CHAINS = 24;

  // nvme opcodes
  localparam logic [7:0] NVME_FLUSH = 8'h00;
  localparam logic [7:0] NVME_WRITE = 8'h01;
  localparam logic [7:0] NVME_READ = 8'h02;
  localparam logic [7:0] NVME_DSM = 8'h09;

  // scsi opcodes
  localparam logic [7:0] SCSI_READ6 = 8'h08;
  localparam logic [7:0] SCSI_WRITE6 = 8'h0a;
  localparam logic [7:0] SCSI_READ10 = 8'h28;
  localparam logic [7:0] SCSI_WRITE10 = 8'h2a;
  localparam logic [7:0] SCSI_READ12 = 8'ha8;
  localparam logic [7:0] SCSI_WRITE12 = 8'haa;
  localparam logic [7:0] SCSI_READ16 = 8'h88;
  localparam logic [7:0] SCSI_WRITE16 = 8'h8a;
  localparam logic [7:0] SCSI_UNMAP = 8'h42;
  localparam logic [7:0] SCSI_SYNC10 = 8'h35;
  localparam logic [7:0] SCSI_SYNC16 = 8'h91;

  // virtio-scsi response codes and scsi status
  localparam logic [7:0] VIRTIO_S_OK = 8'd0;
  localparam logic [7:0] VIRTIO_S_OVERRUN = 8'd1;
  localparam logic [7:0] VIRTIO_S_BAD_TARGET = 8'd3;
  localparam logic [7:0] VIRTIO_S_FAILURE = 8'd9;
  localparam logic [7:0] SCSI_GOOD = 8'h00;
  localparam logic [7:0] SCSI_CHECK_CONDITION = 8'h02;

  typedef enum logic [1:0] {
    KIND_READ = 2'd0,
    KIND_WRITE = 2'd1,
    KIND_DSM = 2'd2,
    KIND_FLUSH = 2'd3
  } command_kind_t;

  // parser to decoder, one per request, through the request fifo
  typedef struct packed {
    logic [25:0] reserved;
    logic [64:0] value;
    logic malformed;
    logic over_limit;
    logic [3:0] entries;
    logic [7:0] chunk;
    logic [5:0] ns_index;
    logic lun_ok;
    logic [15:0] head;
    logic [127:0] cdb;
  } request_record_t;

  // decoder to split engines, through the dispatcher
  typedef struct packed {
    command_kind_t kind;
    logic [8:0] context_index;
    logic [7:0] chunk;
    logic [15:0] head;
    logic [31:0] nsid;
    logic [63:0] slba;
    logic [31:0] blocks;
    logic fua;
    logic [3:0] lbads;
    logic [4:0] cut_shift;
    logic [11:0] fragments;
    logic [3:0] entries;
    logic [34:0] total_bytes;
  } command_t;

  // split engines to sq_out, through the submission fifo
  typedef struct packed {
    logic [13:0] reserved;
    logic [7:0] opcode;
    logic [15:0] cid;
    logic [31:0] nsid;
    logic [63:0] slba;
    logic [15:0] blocks_minus1;
    logic fua;
    logic sgl_list;
    logic [63:0] sgl_address;
    logic [31:0] sgl_length;
    logic [7:0] ranges_minus1;
  } submission_t;

  // cq_in to merger, through the completion fifo
  typedef struct packed {
    logic reserved;
    logic [31:0] dw0;
    logic [14:0] status;
    logic [15:0] cid;
  } completion_t;

  // one context store word per request
  typedef struct packed {
    logic [31:0] transfer_bytes;
    logic [31:0] residual_good;
    logic [5:0] reserved;
    logic chunk_b_valid;
    logic [7:0] chunk_b;
    logic [7:0] chunk_a;
    logic is_read;
    logic [10:0] error_status;
    logic error_valid;
    logic [11:0] outstanding;
    logic [15:0] head;
  } context_t;

  // one cid store word per fragment, with the tag that its cid was issued with
  typedef struct packed {
    logic [16:0] reserved;
    logic [5:0] tag;
    logic [8:0] context_index;
  } cid_entry_t;

  // decoder and merger to the response builder
  typedef struct packed {
    logic [15:0] head;
    logic [7:0] response;
    logic [7:0] status;
    logic has_sense;
    logic [3:0] sense_key;
    logic [7:0] asc;
    logic [7:0] ascq;
    logic [31:0] residual;
    logic [31:0] used_length;
  } response_t;

  function automatic logic [31:0] saturate32(input logic [35:0] value);
    saturate32 = (value[35:32] != 4'd0) ? 32'hffff_ffff : value[31:0];
  endfunction

endpackage
