Tavistock-MD unit interfaces
============================

The units talk through the signals below. Every unit has ``clk``, its own
clock (a root-gated clock where the specification's clock gating table says
so) and ``rst``, the core reset, synchronous and active high. The units with
leaf clock gates of their own (``csr``, ``desc_in``, ``mb_seq`` and
``reg_port``) also take ``scan_en``, which opens those gates in shift. Progress counts
that pass between units are 16 bits wide, start at 0 after reset or BIST and
wrap; a unit compares two counts by their 16-bit difference. A "pulse" is high
for exactly one cycle. Vectors are two's complement quarter pixels, 11 bits
horizontal and 9 bits vertical as in the descriptor, and an effective vertical
component (after the opposite-polarity offset) is 10 bits.

interp_pipe
-----------

Parameter ``LANES`` (8). The pipe takes one command a pass, issues 38 window
reads, and returns 32 consecutive beats of ``LANES`` pixels.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - signal
     - dir
     - meaning
   * - ``cmd_valid``
     - in
     - pulse: start a pass. Accepted when the pipe is not reading or is in
       its last read cycle, so passes can run back to back.
   * - ``cmd_pass[1:0]``
     - in
     - 1, 2 or 3, returned with the beats
   * - ``cmd_pol``
     - in
     - reference polarity to read
   * - ``cmd_vx[10:0]``, ``cmd_ey[9:0]``
     - in
     - vector within the reach, vertical already offset
   * - ``cmd_slot[2:0]``
     - in
     - slot of the MB's own column (``m mod 8``)
   * - ``cmd_mb_x[6:0]``, ``cmd_width[6:0]``
     - in
     - MB column and picture width in MBs, for edge replication
   * - ``cmd_ic_en``, ``cmd_ic_scale[7:0]``, ``cmd_ic_offset[15:0]``
     - in
     - intensity compensation of the reference read
   * - ``rd_en``, ``rd_pol``
     - out
     - a read of polarity ``rd_pol`` in this cycle
   * - ``rd_ce_even``, ``rd_ce_odd``
     - out
     - bank enables; a word wholly off the picture is not read
   * - ``rd_addr_even[7:0]``, ``rd_addr_odd[7:0]``
     - out
     - ``{window row, slot}`` for each bank
   * - ``rd_data_p0_even[63:0]`` ... ``rd_data_p1_odd[63:0]``
     - in
     - the four macros' read data, valid the cycle after the read
   * - ``busy``
     - out
     - reads or beats still to come
   * - ``out_valid``, ``out_pass[1:0]``, ``out_beat[4:0]``
     - out
     - a prediction beat; beat ``2j`` is pixels 0 to 7 of row ``j``
   * - ``out_pix[8*LANES-1:0]``
     - out
     - pixel ``i`` at ``[8i+7:8i]``

Both pipes get their commands in the same cycle and have the same depth, so
their beats arrive together.

win_fill
--------

One per direction, between the fill stream, its pipe's read port and its four
window wrappers. Reads pass straight through; a fill beat is held in a one-entry
register and written when its polarity is not being read.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - signal
     - dir
     - meaning
   * - ``fill_valid``, ``fill_ready``, ``fill_data[127:0]``
     - in, out, in
     - the ``fwin_`` or ``bwin_`` stream
   * - ``gate_was_open``
     - in
     - the ``fill`` gate's enable in the previous cycle
   * - ``bist_busy``
     - in
     - BIST runs: not ready, counts held at 0
   * - ``mb_reads_done[15:0]``
     - in
     - MBs that have issued their last window read
   * - ``cols_done[15:0]``
     - out
     - columns complete
   * - ``at_boundary``
     - out
     - no beat held and the count is at a column boundary
   * - ``rd_*``
     - in
     - the pipe's read signals
   * - ``{p0e,p0o,p1e,p1o}_ce``, ``_we``, ``_addr[7:0]``, ``_wdata[63:0]``
     - out
     - the four wrappers' functional ports

src_buf
-------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - signal
     - dir
     - meaning
   * - ``src_valid``, ``src_ready``, ``src_data[63:0]``
     - in, out, in
     - the source stream
   * - ``gate_was_open``, ``bist_busy``
     - in
     - as for ``win_fill``
   * - ``rd_en``, ``rd_beat[4:0]``, ``rd_last``
     - in
     - a read for the scorer; ``rd_last`` marks the MB's last source read
   * - ``rd_data[63:0]``
     - out
     - the cycle after ``rd_en``
   * - ``mbs_done[15:0]``
     - out
     - source MBs complete
   * - ``at_boundary``
     - out
     - the count is at an MB boundary
   * - ``m_we``, ``m_waddr[5:0]``, ``m_wdata[63:0]``, ``m_re``, ``m_raddr[5:0]``, ``m_rdata[63:0]``
     - out, in
     - the two-port wrapper

anchor_store
------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - signal
     - dir
     - meaning
   * - ``anc_valid``, ``anc_ready``, ``anc_data[127:0]``
     - in, out, in
     - the anchor stream
   * - ``gate_was_open``, ``bist_busy``
     - in
     - as for ``win_fill``
   * - ``width_mb[6:0]``, ``height_mb[6:0]``
     - in
     - geometry
   * - ``rd_en``
     - in
     - read the next anchor word in the order stored; reads come in MB
       order, one per MB
   * - ``rd_data[127:0]``
     - out
     - the cycle after ``rd_en``
   * - ``words_done[15:0]``
     - out
     - anchor words stored
   * - ``fill_room``
     - out
     - a word could be written now; ``mb_seq`` opens the ``direct`` gate
       only when this and ``anc_valid`` are both high
   * - ``{a0,a1}_ce``, ``_we``, ``_addr[7:0]``, ``_wdata[127:0]``, ``_rdata[127:0]``
     - out, in
     - the two anchor wrappers

direct_mv
---------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - signal
     - dir
     - meaning
   * - ``start``
     - in
     - pulse at MB start
   * - ``bfraction[7:0]``, ``field_pol``
     - in
     - stable from ``start`` until ``done``
   * - ``anc_rd_en``, ``anc_rd_data[127:0]``
     - out, in
     - the anchor read
   * - ``done``
     - out
     - pulse, at most 40 cycles after ``start``; outputs hold until the next
       ``start``
   * - ``dir_fwd_x[10:0]``, ``dir_fwd_y[8:0]``, ``dir_bwd_x[10:0]``, ``dir_bwd_y[8:0]``
     - out
     - direct vectors
   * - ``dir_fwd_ey[9:0]``, ``dir_bwd_ey[9:0]``
     - out
     - their vertical components after the offset for ``dir_pol``
   * - ``dir_pol``, ``dir_intra``, ``dir_valid``, ``dir_out_of_reach``
     - out
     - polarity, intra anchor, within reach, beyond reach

sad_tree and pred_buf
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - signal
     - dir
     - meaning
   * - ``f_valid``, ``f_pass[1:0]``, ``f_beat[4:0]``, ``f_pix[63:0]``
     - in
     - forward pipe beats
   * - ``b_valid``, ``b_pass[1:0]``, ``b_beat[4:0]``, ``b_pix[63:0]``
     - in
     - backward pipe beats, in the same cycles
   * - ``src_rd_en``, ``src_rd_beat[4:0]``, ``src_rd_last``, ``src_rd_data[63:0]``
     - out, in
     - the source read, data one cycle later
   * - ``pb_we``, ``pb_wbeat[4:0]``, ``pb_wdata[127:0]``
     - out
     - ``pred_buf`` write: ``{B0, F0}`` pixels of a pass 1 beat
   * - ``pb_rbeat[4:0]``, ``pb_rdata[127:0]``
     - out, in
     - ``pred_buf`` read, combinational
   * - ``sad_done``
     - out
     - pulse after the last pass 3 beat is summed
   * - ``sads[143:0]``
     - out
     - nine 16-bit SADs in ``best_mode`` order, held until the next
       ``sad_done``

mv_cost and ranker
------------------

``mb_seq`` presents the MB's information with ``info_valid`` in the cycle
that it issues pass 3, when the direct vectors are known. ``mv_cost`` and
``ranker`` take it then and keep it until the MB's ``sad_done``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - signal
     - dir
     - meaning
   * - ``info_valid``
     - in
     - pulse
   * - ``info_f0_x`` ... ``info_b1_y``, ``info_pf_x``, ``info_pf_y``, ``info_pb_x``, ``info_pb_y``
     - in
     - clamped descriptor vectors and predictors
   * - ``info_lambda[7:0]``, ``info_clamped[3:0]``
     - in
     - lambda; clamped flags of F0, F1, B0, B1
   * - ``info_mb_x[6:0]``, ``info_mb_y[6:0]``, ``info_field_start``, ``info_seq_error``
     - in
     - position and flags for the packet
   * - ``info_dir_*``
     - in
     - ``direct_mv``'s outputs for the MB
   * - ``vcost[119:0]``
     - ``mv_cost`` out
     - eight 15-bit vector costs for modes 0 to 7
   * - ``pkt_valid``, ``pkt_data[255:0]``
     - ``ranker`` out
     - pulse with the four beats, beat 0 in ``[63:0]``

res_out
-------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - signal
     - dir
     - meaning
   * - ``pkt_valid``, ``pkt_data[255:0]``
     - in
     - a packet to queue; never sent when two are queued
   * - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - out, in, out
     - the result stream
   * - ``gate_was_open``
     - in
     - the ``rank`` gate's enable in the previous cycle
   * - ``pkt_sent``
     - out
     - pulse when a packet's last beat moves
   * - ``empty``
     - out
     - nothing queued

csr and reg_port
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - signal
     - dir
     - meaning
   * - ``req_level``, ``req_we``, ``req_addr[15:0]``, ``req_wdata[31:0]``
     - ``reg_port`` to ``csr``
     - request level and its held fields (``reg_clk`` flops)
   * - ``ack_level``, ``ack_rdata[31:0]``, ``ack_err``
     - ``csr`` to ``reg_port``
     - acknowledge level and its held fields (``clk`` flops)
   * - ``core_in_reset``
     - top to ``reg_port``
     - the core reset, synchronized in ``reg_port``
   * - ``reg_rst_n``, ``test_mode``
     - top to ``reg_port``
     - the register port's reset pin; ``reg_port`` holds its own
       ``reset_sync`` and two further reset flops
   * - ``idle``, ``bist_busy``, ``bist_done``, ``bist_fail[10:0]``, ``pkt_sent``
     - in to ``csr``
     - status
   * - ``width_mb``, ``height_mb``, ``set0_*``, ``set1_*``
     - ``csr`` out
     - geometry and both parameter sets
   * - ``bist_go``
     - ``csr`` out
     - pulse: an accepted BIST start

mbist and the wrappers
----------------------

``mbist`` drives one shared bus into every wrapper: ``bist_mode``,
``bist_ce``, ``bist_we``, ``bist_addr[7:0]``, ``bist_bit`` (the data bit,
copied to every data bit), ``bist_check`` and ``bist_expect`` (compare the
read data of the previous cycle with ``bist_expect`` on every bit),
``bist_clear``. Each wrapper returns ``bist_fail``, a sticky bit on the
``bist`` clock, and has an ``rst`` input for it. ``mbist`` takes the eleven
fail bits as ``macro_fail[10:0]`` and returns them as ``fail[10:0]``. The two-port wrapper ignores addresses of 64 and above. In
``bist_mode`` a wrapper ignores its functional port.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - wrapper
     - ports
   * - ``sram_256x64``
     - ``clk``, ``bist_clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``,
       ``rdata[63:0]``, BIST bus, ``bist_fail``
   * - ``sram_256x128``
     - the same, 128 bits
   * - ``rf_64x64``
     - ``clk``, ``bist_clk``, ``we``, ``waddr[5:0]``, ``wdata[63:0]``,
       ``re``, ``raddr[5:0]``, ``rdata[63:0]``, BIST bus, ``bist_fail``
   * - ``clock_gate``
     - ``clk``, ``en``, ``test_en``, ``gclk``
   * - ``sync_2ff``
     - parameters ``WIDTH``, ``RESET_VALUE``; ``clk``, ``rst``, ``d``, ``q``
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
   * - ``clock_mux``
     - ``clk0``, ``clk1``, ``sel``, ``clk_out``

Macros are clocked by ``clk`` directly and enabled only for an access.
