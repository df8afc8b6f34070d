Interface
=========

The block ``sntl`` sits between the virtqueue engine (west), the NVMe submission path (east), the completion engine (north) and the tile's register ring (south). Every port is synchronous to ``clk`` except the ring ports, which are synchronous to ``ring_clk``, and the two resets. Byte k of a bus is bits 8k+7 to 8k. Multi-byte fields are little-endian unless a table says big-endian.

Ports
-----

===================  =====  =========  =======================================================
port                 dir    width      function
===================  =====  =========  =======================================================
``clk``              in     1          core clock, 900 MHz
``rst_n``            in     1          core reset, active low, asynchronous to both clocks
``ring_clk``         in     1          register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``       in     1          ring reset, active low
``req_valid``        in     1          request beat valid
``req_ready``        out    1          request beat accepted when high with ``req_valid``
``req_data``         in     256        request beat
``req_last``         in     1          final beat of a request
``rsp_valid``        out    1          response beat valid
``rsp_ready``        in     1          response sink ready
``rsp_data``         out    256        response beat
``rsp_last``         out    1          final beat of a response
``sq_valid``         out    1          submission entry valid
``sq_ready``         in     1          submission sink ready
``sq_data``          out    512        64-byte NVMe submission entry
``dsr_valid``        in     1          descriptor-store read request
``dsr_ready``        out    1          read accepted; low only while the core is in reset
``dsr_addr``         in     11         entry address, {chunk[7:0], entry[2:0]}
``dsr_rvalid``       out    1          read data valid, exactly 4 cycles after acceptance
``dsr_rdata``        out    128        16-byte entry
``cq_valid``         in     1          completion valid, one cycle per completion
``cq_data``          in     128        16-byte NVMe completion queue entry
``cq_credit``        out    1          one completion credit returned per cycle high
``ring_node_id``     in     6          this block's node number on the ring, static
``ring_in_valid``    in     1          ring frame valid (``ring_clk``)
``ring_in_frame``    in     64         ring frame in
``ring_out_valid``   out    1          ring frame valid
``ring_out_frame``   out    64         ring frame out
``scan_en``          in     1          scan shift enable, 0 in functional mode
``scan_in``          in     24         scan chain inputs
``scan_out``         out    24         scan chain outputs
===================  =====  =========  =======================================================

The streams follow the usual valid and ready rule: a beat transfers in a cycle in which both are high, and a source that raised valid holds valid and data until the transfer. ``cq_`` has no ready, because the completion engine sends only against credits. Every output is driven from a flop. ``cq_valid`` and ``cq_data`` are captured in flops with no logic in front of them.

Requests
--------

A request is two header beats followed by descriptor beats. The header beats carry the 51-byte virtio-scsi command request header (``struct virtio_scsi_req_cmd`` with a 32-byte CDB, as in the Virtual I/O Device specification, section on the SCSI host device) and, in the padding of beat 1, the virtqueue engine's sideband.

=====  ========  ===========================================================
beat   bytes     content
=====  ========  ===========================================================
0      0-7       LUN (``lun[0]`` = 1, ``lun[1]`` = target, ``lun[2:3]`` = LUN)
0      8-15      command tag (not used by the block)
0      16-18     task attribute, priority, CRN (not used)
0      19-31     CDB bytes 0 to 12
1      0-18      CDB bytes 13 to 31
1      19        reserved
1      20-21     head descriptor index (the used-ring id)
1      22        descriptor count, the number of 16-byte descriptors that follow
1      23-31     reserved
2..    0-15      descriptor 2(b-2)
2..    16-31     descriptor 2(b-2)+1, ignored past the descriptor count
=====  ========  ===========================================================

A request has exactly 2 + ceil(count / 2) beats, and ``req_last`` is high on the last of them. A request whose ``req_last`` comes on any other beat is malformed. When it ends on beat 0, its used-ring id is reported as 0. Its beats are consumed up to ``req_last`` and it is answered with response FAILURE and no NVMe command. After a core reset the virtqueue engine must resume at a first header beat, because the stream carries no start marker (see Resets).

For every opcode other than UNMAP the descriptors are data descriptors, the guest buffers of the transfer in order:

=====  ======================================================
bytes  data descriptor
=====  ======================================================
0-7    guest physical address
8-11   length in bytes
12-15  ignored
=====  ======================================================

For UNMAP they are the UNMAP block descriptors of the parameter list (SCSI Block Commands, UNMAP parameter list), with the 8-byte parameter list header removed by the virtqueue engine:

=====  ======================================================
bytes  UNMAP block descriptor (big-endian)
=====  ======================================================
0-7    UNMAP logical block address
8-11   number of logical blocks
12-15  reserved
=====  ======================================================

A request carries at most eight descriptors. The block reports this to the driver through virtio-scsi ``seg_max`` and the Block Limits VPD page, both built by firmware, but it does not rely on them.

Supported commands
------------------

The LUN selects a namespace. ``lun[0]`` must be 1, ``lun[1]`` must be 0, and LUN = ((``lun[2]`` & 3Fh) << 8) | ``lun[3]`` must be below 64. The namespace index is the LUN, and its enable bit (``NS_ENABLE``) must be set. Otherwise the request is answered with response BAD_TARGET.

=========================  =========  ==========================================  =============================
command                    opcode     fields (CDB, big-endian)                    NVMe command
=========================  =========  ==========================================  =============================
READ(6), WRITE(6)          08h, 0Ah   LBA = bytes 1-3 bits 20:0, length = byte 4  Read 02h, Write 01h
READ(10), WRITE(10)        28h, 2Ah   LBA = 2-5, length = 7-8, FUA = 1 bit 3      Read, Write
READ(12), WRITE(12)        A8h, AAh   LBA = 2-5, length = 6-9, FUA = 1 bit 3      Read, Write
READ(16), WRITE(16)        88h, 8Ah   LBA = 2-9, length = 10-13, FUA = 1 bit 3    Read, Write
UNMAP                      42h        block descriptors as above                  Dataset Management 09h
SYNCHRONIZE CACHE(10)      35h        LBA = 2-5, blocks = 7-8                     Flush 00h
SYNCHRONIZE CACHE(16)      91h        LBA = 2-9, blocks = 10-13                   Flush 00h
=========================  =========  ==========================================  =============================

A transfer length of 0 in READ(6) or WRITE(6) means 256 blocks. The checks below are made in this order, and the first that fails decides the answer. None of these answers issues an NVMe command.

===============================================================  =========================================
condition                                                        answer
===============================================================  =========================================
malformed beat count                                             response FAILURE
LUN invalid or namespace not enabled                             response BAD_TARGET
opcode not in the table                                          CHECK CONDITION, ILLEGAL REQUEST, 20h/00h
descriptor count above 8, UNMAP                                  CHECK CONDITION, ILLEGAL REQUEST, 26h/00h
descriptor count above 8, other                                  CHECK CONDITION, ILLEGAL REQUEST, 24h/00h
READ or WRITE with zero blocks                                   GOOD
UNMAP with no descriptor of nonzero block count                  GOOD
LBA + blocks above namespace capacity (65-bit sum)               CHECK CONDITION, ILLEGAL REQUEST, 21h/00h
highest UNMAP LBA + count above capacity (65-bit)                CHECK CONDITION, ILLEGAL REQUEST, 21h/00h
more than 4,095 fragments                                        CHECK CONDITION, ILLEGAL REQUEST, 24h/00h
READ or WRITE data descriptors shorter than blocks x block size  response OVERRUN
===============================================================  =========================================

SYNCHRONIZE CACHE is range-checked like a READ, with LBA + blocks at most the capacity also when its block count is 0, and becomes one Flush of the whole namespace. A READ or WRITE of zero blocks is answered GOOD before its LBA is checked. Its IMMED bit is ignored, so the response follows the Flush completion. Data descriptors longer in total than the transfer are accepted, and the excess is reported as residual.

Submission entries
------------------

A READ or WRITE is cut at every multiple of 2^s blocks, where s is the namespace's cut shift (the smaller of its maximum data transfer size and I/O boundary, in blocks, as a power of two, at most 16). The fragment count is ((SLBA + NLB - 1) >> s) - (SLBA >> s) + 1, and each fragment becomes one Read or Write entry. UNMAP becomes one Dataset Management entry and SYNCHRONIZE CACHE one Flush. Entries of one request leave in fragment order, and entries of different requests may interleave.

=========  =====================================================================================
dwords     content of ``sq_data`` (64-byte NVMe submission queue entry)
=========  =====================================================================================
0          opcode [7:0], FUSE [9:8] = 0, PSDT [15:14] = 01b (00b for Flush), CID [31:16]
1          NSID from the namespace table
2-5        zero
6-9        SGL descriptor 1 (below), zero for Flush
10-11      Read and Write: starting LBA of the fragment. Dataset Management: dword 10 = number of ranges minus 1, dword 11 = 4 (AD)
12         Read and Write: number of blocks minus 1 [15:0], FUA [30]. Otherwise zero
13-15      zero
=========  =====================================================================================

The SGL descriptor (NVM Express Base Specification, SGL descriptor formats) is one of:

- a Data Block descriptor (identifier 00h in byte 15) with the guest address and byte length of the fragment, when the fragment lies within one data descriptor;
- a Last Segment descriptor (identifier 30h) whose address points at a list of Data Block descriptors in the descriptor store and whose length is 16 times the list's entry count, when the fragment spans several data descriptors;
- for Dataset Management, a Data Block descriptor pointing at the range list in the descriptor store, of length 16 times the range count.

An address in the descriptor store is ``SGL_BASE`` + 16 x {chunk, entry}, and the SSD side reads it back through ``dsr_`` with ``dsr_addr`` = {chunk, entry}. A list entry is a Data Block descriptor: bytes 0-7 address, 8-11 length, 12-14 zero, 15 = 00h. A zero-length data descriptor between two descriptors of one fragment is written into that fragment's list like any other, as a zero-length Data Block entry. One at the start or end of a fragment is in no list. A range entry is an NVMe Dataset Management range: bytes 0-3 context attributes (zero), 4-7 length in blocks, 8-15 starting LBA. Only UNMAP descriptors with a nonzero block count become ranges, in arrival order.

CID bits 15:10 carry ``CONTROL.CID_TAG`` as it stands when the entry is built, and bits 9:0 the index of the fragment's CID entry.

Descriptor-store read port
--------------------------

``dsr_ready`` is high whenever the core is out of reset, so a read is accepted in every cycle in which ``dsr_valid`` is high. Its data appear on ``dsr_rdata`` with ``dsr_rvalid`` exactly four cycles later, in order, one entry per cycle. The port has first priority at every bank. A read of an entry that no live request owns returns whatever the entry holds.

Completions and credits
-----------------------

``cq_data`` is a 16-byte NVMe completion queue entry: dword 0 [31:0], CID [111:96], status field [127:113] (SC [120:113], SCT [123:121], CRD [125:124], M [126], DNR [127]). Dword 1, the SQ head and SQ identifier and the phase bit are ignored. Completions may arrive in any order.

The block holds 256 completion credits, the depth of its completion FIFO. After a core reset it holds all of them and grants them only once firmware sets ``CONTROL.ENABLE``, one per cycle on ``cq_credit``, 256 cycles in all. From then on it returns one credit for each completion that leaves the FIFO, matched or dropped. The completion engine sends a completion only while it holds a credit. It must zero its credit count and discard the completions that it holds for the block while the block's core reset is asserted. Completions of commands issued before the reset that reach the engine later are sent against the new credits and dropped by the block as stale. Discarding until the credits are granted again would not do, because a command issued right after ENABLE could then complete before the first credit and be lost. Clearing and setting ``CONTROL.ENABLE`` again grants nothing further. Once started, the initial grant runs to its end whatever ENABLE does.

A completion is matched when its CID index belongs to a command that has been issued and its tag is the one that the command was issued with. Any other completion is dropped and counted in ``DROPPED``, and its credit is returned.

Responses
---------

Each request gets exactly one response, of one beat, or two when it carries sense data. Responses leave in completion order, not request order.

=====  ======  ================================================================
beat   bytes   content
=====  ======  ================================================================
0      0-3     sense_len, 0 or 18
0      4-7     residual
0      8-9     status qualifier, zero
0      10      SCSI status: 00h GOOD, 02h CHECK CONDITION
0      11      virtio-scsi response: 0 OK, 1 OVERRUN, 3 BAD_TARGET, 9 FAILURE
0      12-15   zero
0      16-19   used-ring id, the head descriptor index
0      20-23   used-ring length
0      24-31   zero
1      0-17    fixed-format sense data: byte 0 = 70h, byte 2 = sense key, byte 7 = 0Ah, byte 12 = ASC, byte 13 = ASCQ, others zero
1      18-31   zero
=====  ======  ================================================================

Bytes 0 to 11 of beat 0 and the sense bytes are the virtio-scsi command response (``struct virtio_scsi_resp_cmd``), and bytes 16 to 23 the used-ring element. Status CHECK CONDITION always comes with sense data and response OK. OVERRUN, BAD_TARGET and FAILURE come with status 00h and no sense.

The transferred byte count T is blocks x block size for a READ or WRITE that ends GOOD, and 0 otherwise. The buffer total B is the sum of the data descriptor lengths, and 0 for UNMAP. For a malformed request other than UNMAP, B sums the lengths in the descriptor slots below the descriptor count that arrived up to and including the beat with ``req_last``. Residual = B - T and used-ring length = 12 + sense_len + (T for a READ), each saturated at 2^32 - 1.

NVMe status mapping
-------------------

A request whose fragments all complete with SCT and SC zero ends GOOD (CRD, M and DNR are ignored). Otherwise it ends with the status of the failed completion that arrived first at ``cq_``, mapped as below. The table follows the NVM Express SCSI Translation Reference (revision 1.1, section 7) except in four rows. The reference answers 0/07h and 0/08h with status TASK ABORTED rather than CHECK CONDITION, and 2/86h with ILLEGAL REQUEST 20h/09h. It also maps some of the codes that fall into the last row to other sense data (the aborts for power loss and for fused commands, the end-to-end protection errors and Compare Failure among them). Any code not listed maps to the last row.

=========  ====================================  =====================  ==========
SCT / SC   NVMe status                           sense key              ASC/ASCQ
=========  ====================================  =====================  ==========
0 / 01h    invalid command opcode                ILLEGAL REQUEST 5h     20h/00h
0 / 02h    invalid field in command              ILLEGAL REQUEST 5h     24h/00h
0 / 04h    data transfer error                   MEDIUM ERROR 3h        00h/00h
0 / 06h    internal error                        HARDWARE ERROR 4h      44h/00h
0 / 07h    command abort requested               ABORTED COMMAND Bh     00h/00h
0 / 08h    aborted due to SQ deletion            ABORTED COMMAND Bh     00h/00h
0 / 0Bh    invalid namespace or format           ILLEGAL REQUEST 5h     20h/09h
0 / 80h    LBA out of range                      ILLEGAL REQUEST 5h     21h/00h
0 / 81h    capacity exceeded                     MEDIUM ERROR 3h        00h/00h
0 / 82h    namespace not ready                   NOT READY 2h           04h/00h
2 / 80h    write fault                           MEDIUM ERROR 3h        03h/00h
2 / 81h    unrecovered read error                MEDIUM ERROR 3h        11h/00h
2 / 86h    access denied                         DATA PROTECT 7h        20h/02h
other      any other nonzero status              HARDWARE ERROR 4h      44h/00h
=========  ====================================  =====================  ==========

Every mapped failure gives status CHECK CONDITION with sense.

Register ring
-------------

Frames travel the ring on ``ring_clk``. A frame that is not a request for this node passes from ``ring_in`` to ``ring_out`` one cycle later. A request for this node (its node field equal to ``ring_node_id``) is removed from the ring, and its response is sent in the first cycle after the access in which no frame passes through. A request that arrives for this node while its previous access is still under way is answered at once with ERROR set and is not performed. An access is under way until its response is ready to leave. A request that finds only that response waiting is served, and the response leaves in the slot that the request frees.

=======  =========================================================
bits     frame
=======  =========================================================
63       RESPONSE, 0 in a request
62       WRITE, 1 for a write, 0 for a read (echoed in the response)
61:56    node, the addressed node in a request, this node in a response
55       ERROR, in a response: no register at the address, or the core was in reset
54:48    zero
47:32    register byte address (echoed in the response)
31:0     write data, or read data in a response (write data echoed)
=======  =========================================================

Registers are 32 bits wide and live in the ``clk`` domain. An access crosses from ``ring_clk`` to ``clk`` by a request and acknowledge handshake and takes a few cycles of each clock.

=========  ============  ====  ==============================================================================================
address    name          type  content
=========  ============  ====  ==============================================================================================
000h       CONTROL       RW    [0] ENABLE, [13:8] CID_TAG, reset 0. Clearing ENABLE stops only the acceptance of request beats. Requests already accepted are decoded, issued and answered.
004h       STATUS        RO    [0] enabled, [1] initial credits all granted, [2] idle (no request held anywhere in the block)
008h       SGL_BASE_LO   RW    [31:15] address bits 31:15 of the descriptor-store window, [14:0] read as zero, reset 0
00Ch       SGL_BASE_HI   RW    address bits 63:32, reset 0
010h       NS_ENABLE_LO  RW    enable bits of namespaces 0 to 31, reset 0
014h       NS_ENABLE_HI  RW    enable bits of namespaces 32 to 63, reset 0
020h       REQUESTS      RC    requests accepted
024h       RESPONSES     RC    responses sent
028h       SUBMISSIONS   RC    submission entries sent
02Ch       COMPLETIONS   RC    completions received
030h       DROPPED       RC    completions dropped (unknown CID or stale tag)
034h       REJECTED      RC    requests answered without an NVMe command, other than GOOD
038h       NVME_ERRORS   RC    completions with a nonzero SCT or SC that matched a command
800h-BFCh  NS_TABLE      RW    namespace table window, below
=========  ============  ====  ==============================================================================================

Bits that the table does not list read as zero and ignore writes. RC counters are 32 bits, wrap, and are cleared by any write. A read of an unmapped address, or a write to a read-only one other than a counter, returns ERROR.

The namespace table holds two 64-bit words for each namespace n: word 2n is the capacity in blocks, and word 2n+1 holds NSID [31:0], the block size shift LBADS [35:32] (9 to 12) and the cut shift [44:40] (0 to 16). Word w is reached at 800h + 8w (bits 31:0) and 804h + 8w (bits 63:32). A write to the low half is held in a staging register, and a write to the high half stores the whole word. One staging register serves the whole table, so a write to a high half stores the most recent low-half write, whichever word it was for. A read of either half reads the stored word. Bits 39:36 and 63:45 of word 2n+1 are stored and read back, and are otherwise ignored. The table is SRAM and is not cleared by reset, so firmware writes an entry before it sets the namespace's enable bit.

Shared resources and ordering
-----------------------------

- A namespace entry is read once for each request, both words in consecutive cycles with no ring access between them. A request decoded while firmware rewrites an enabled namespace sees each word either old or new, so firmware clears the namespace's enable bit around a change. Requests already decoded finish with the values that they read. Clearing an enable bit affects only requests decoded afterwards.
- Chunks, contexts and CIDs are owned by one request from allocation until its last completion, or until the decoder answers it at once, and are freed only by the request that holds them. A completion frees its CID as it is matched, and the last completion of a request frees the context and chunks.
- When several fragments of one request fail, the first failed completion to arrive at ``cq_`` decides the status, whatever the fragment order.
- A completion that arrives during or after a core reset for a command issued before it carries the old tag, or an index that is no longer allocated, and is dropped.
- A ring write to CONTROL, SGL_BASE or NS_ENABLE takes effect for requests decoded after the write completes. Firmware changes SGL_BASE and CID_TAG only while ENABLE is clear. Commands issued under the previous tag, a request's later fragments included, complete as usual.

Resets
------

``rst_n`` resets the core (``clk`` domain) and ``ring_rst_n`` the ring node. Each is synchronized to its own clock, and every flop of the domain is reset synchronously from the synchronizer. Either reset must be held low for at least 80 ns, eight ``ring_clk`` periods, which covers the synchronizers, the clock gates that open during reset, and the ring handshake. The core reset must also reach the completion engine for long enough that no credit and no completion is in flight between the two when it ends.

A core reset alone returns the core to its disabled state: ``req_ready``, ``rsp_valid``, ``sq_valid`` and ``cq_credit`` are low, ``dsr_ready`` is low while the core is in reset, every request in flight is lost without a response, the free lists are full again, and the registers take their reset values (the namespace table SRAM keeps its content). A ring access under way when the core is reset is answered with ERROR if the ring node sees the reset before it sees the access acknowledged. Otherwise it is answered as performed, a read with the value read, although the reset then returns a written register to its reset value. A write answered with ERROR at a core reset may or may not have been performed. Before setting ENABLE, firmware makes sure that the NVMe queue pair has been drained or recreated, that the completion engine zeroed its credits during the reset, that the virtqueue engine restarts both streams at a first beat, and it writes the namespace table and a CID_TAG different from every tag that had commands outstanding before the reset.

A ring reset alone returns the ring node to idle, loses the frame in flight and any access not yet handed to the core, and leaves the core and its registers untouched. An access already handed over completes in the core, and its response is lost.

A reset ends, for its domain, when its synchronizer releases it, three edges of the domain's clock after the reset input rises. An access can start in the first cycle after that. Ring frames are accepted from the first ``ring_clk`` cycle after the ring reset ends, and ``dsr_ready`` rises one ``clk`` cycle after the core reset ends, four ``clk`` edges after ``rst_n`` rises. The first read is accepted in the first cycle in which ``dsr_ready`` is high.
