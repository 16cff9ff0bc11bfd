.. ======================================================================
.. interface.rst : Anticline-PTC ports and registers
.. ======================================================================

=============================
Anticline-PTC interface
=============================

1. Top-level ports
==================

The ports of ``ptc`` are listed below by interface. All inputs are
sampled and all outputs launched on the rising edge of the clock named.

==================  ======  =====  =======  =============================================
Port                Dir     Width  Clock    Function
==================  ======  =====  =======  =============================================
``clk``             in      1      .        core clock, 941 ps
``aclk``            in      1      .        AXI clock, 1882 ps, rises with every second ``clk`` rise
``rst_n``           in      1      clk      core reset, active low, synchronous
``s_axi_aresetn``   in      1      aclk     AXI reset, active low, synchronous
``din_valid``       in      1      clk      input vector valid
``din``             in      512    clk      32 samples, sample ``k`` in bits ``16k+15:16k``
``dout_valid``      out     1      clk      output vector valid
``dout``            out     512    clk      32 samples, 0 when ``dout_valid`` is 0
``s_axi_awvalid``   in      1      aclk     write address valid
``s_axi_awready``   out     1      aclk     write address ready
``s_axi_awaddr``    in      12     aclk     write byte address
``s_axi_wvalid``    in      1      aclk     write data valid
``s_axi_wready``    out     1      aclk     write data ready
``s_axi_wdata``     in      32     aclk     write data
``s_axi_wstrb``     in      4      aclk     write byte strobes
``s_axi_bvalid``    out     1      aclk     write response valid
``s_axi_bready``    in      1      aclk     write response ready
``s_axi_bresp``     out     2      aclk     ``OKAY`` (0) or ``SLVERR`` (2)
``s_axi_arvalid``   in      1      aclk     read address valid
``s_axi_arready``   out     1      aclk     read address ready
``s_axi_araddr``    in      12     aclk     read byte address
``s_axi_rvalid``    out     1      aclk     read data valid
``s_axi_rready``    in      1      aclk     read data ready
``s_axi_rdata``     out     32     aclk     read data
``s_axi_rresp``     out     2      aclk     ``OKAY`` (0) or ``SLVERR`` (2)
``scan_en``         in      1      .        scan shift enable, held at 0 in functional operation
``scan_in``         in      17     .        scan chain inputs
``scan_out``        out     17     .        scan chain outputs
==================  ======  =====  =======  =============================================

2. Tile ports
=============

The ports of ``ptc_tile`` are listed below for ``NTAPS = N``. Every input
is registered at the pin and every output comes from a register.

================  ======  ==============  ============================================
Port              Dir     Width           Function
================  ======  ==============  ============================================
``clk``           in      1               core clock
``rst_n``         in      1               pipelined core reset, active low
``tile_id``       in      3               tile number, tied at the top
``win_valid``     in      1               window valid
``win_data``      in      16 (N + 3)      window samples ``4t`` to ``4t+N+2`` of ``W``
``coef``          in      10 N            ``C_i`` in bits ``10i+9:10i``
``phasor``        in      32              ``q``, real part in bits 15:0
``cfg_we``        in      1               configuration entry write
``cfg_apply``     in      1               apply strobe
``cfg_addr``      in      6               entry number
``cfg_data``      in      24              entry data
``out_valid``     out     1               output valid
``out_data``      out     64              four samples, 0 when not valid
``grad_valid``    out     1               gradient valid
``grad``          out     46              ``g``, real part in bits 22:0
``scan_en``       in      1               scan shift enable
``scan_in``       in      4               scan chain inputs
``scan_out``      out     4               scan chain outputs
================  ======  ==============  ============================================

In functional operation (``scan_en`` at 0) each ``scan_out`` follows the
last flip-flop of its chain and carries no specified value, at both
levels.

3. Registers
============

The registers are 32 bits wide at word-aligned byte addresses. Fields
not listed read as 0 and ignore writes. A write lands in a shadow copy
and runs only after a commit, except ``COMMIT`` itself.

==========  ===========  ======  ============  ======================================
Address     Name         Access  Reset         Fields
==========  ===========  ======  ============  ======================================
0x000       CTRL         RW      0x0           [0] ENABLE, [1] TRACK_EN, [2] LMS_EN
0x004       COMMIT       WO      .             [0] write 1 to commit and apply every shadow field
0x008       DELAY        RW      13            [6:0] D, odd, 1 to 127
0x00C       STEP         RW      0x0           [23:0] tone phase step per sample
0x010       LOOP_GAIN    RW      0x1F1F        [4:0] KP, [12:8] KI
0x014       TAU_GAIN     RW      0x0           [15:0] signed
0x018       LMS_STEP     RW      15            [3:0] LMS_STEP
0x01C       WEIGHT       RO      0x0           [15:0] running ``w_re``, [31:16] ``w_im``
0x020       INTEGRAL     RO      0x0           [31:0] running ``I``, sign-extended
0x024       STATUS       RO      0x0           [0] running ENABLE, [1] commit waiting
0x100+4k    ROT[k]       RW      0x0000_0400   [11:0] ``r_k`` re, [27:16] ``r_k`` im
==========  ===========  ======  ============  ======================================

A read of a writable register returns its shadow value. The committed
set cannot be read. The running fields of ``CTRL`` act as follows. With ENABLE at 0 the
tiles give no valid output and no gradient, so ``dout_valid`` is 0 and
the weight holds. With TRACK_EN at 0, ``tau`` is 0 and the loop integral
holds. With LMS_EN at 0 the weight holds.

4. AXI4-Lite behaviour
======================

4.1 Normal operation
--------------------

``AWREADY`` and ``WREADY`` are 1 while the slave holds no address and no
data of an unfinished write, and ``ARREADY`` is 1 while no read response
is waiting, outside reset and the resend. The address and data of a write
may arrive in either order or together. The write is performed at the
``aclk`` edge at which the later of the two handshakes completes (the
handshake edge), and ``BVALID`` rises after that edge and stays until
``BREADY``. A read returns the value held before the ``AR`` handshake
edge, so a read and a write of one register at the same edge return the
old value. Byte strobes select the bytes written.

The slave holds one write at a time. ``AWREADY`` and ``WREADY`` are 0
from the write's handshake edge until its B handshake, so a write
performed at edge ``e`` can be followed by the next at ``e+4`` (``clk``
edges) at the earliest. ``ARREADY`` is 0 while ``RVALID`` is 1.
``BVALID`` and ``RVALID`` rise at the handshake edge and are seen at the
next ``aclk`` edge. Address bits 1 and 0 are ignored. A write to ``ROT``
or ``CTRL`` is always sent to the tiles (``CTRL`` as entry 32), also with
no strobe set. The value sent is the register's shadow value after the
write, with its strobes applied.

A write of 1 to ``COMMIT`` (bit 0 and ``WSTRB[0]`` set) at edge ``e``
copies the shadow set to the committed set at ``e``, and its apply
reaches the fields as the specification gives in its sections on field
timing and on shadow, committed and running copies, the last field at
``clk`` edge ``e+D+19`` for the committed ``D``. Its ``BVALID`` rises
only at the ``aclk`` edge ``e+D+21``, so the next write can be performed
at ``e+D+25`` at the earliest, and reads go on meanwhile. ``STATUS[1]``
reads 1 for a read whose handshake is at ``e+2`` to ``e+D+19`` and 0 from
``e+D+21`` on. ``STATUS[0]`` takes the new ENABLE at ``clk`` edge
``e+D+8``, so a read at ``e+D+9`` or later returns it.

The configuration bus and AXI reads use separate read ports of the
rotation table, so no AXI input reaches a ``clk`` register through logic.

4.2 Errors
----------

A write to an unmapped or read-only address, or a write that would leave
an even or zero ``DELAY``, changes nothing and returns ``SLVERR``. A read
of an unmapped address returns 0 with ``SLVERR``. ``COMMIT`` reads as 0
with ``OKAY``. A ``COMMIT`` write with bit 0 or ``WSTRB[0]`` clear returns
``OKAY`` and applies nothing. A ``DELAY`` write whose
strobes leave an odd value returns ``OKAY``. A refused write is not sent
to the tiles.

5. Resets
=========

5.1 Core reset
--------------

``rst_n`` is sampled at every ``clk`` edge by two registers in series
(``rst_q1``, ``rst_q2``). The top's core logic is held in reset while
``rst_q2`` is 0, and the tiles one register stage after the spine
pipeline, two edges later. ``rst_n`` clears the pipeline valid bits, the
delay buffer pointer, valid line and marker line, the NCO phase, the loop
integral, the weight, the running configuration fields, the tiles'
configuration copies and any apply in flight, and returns the running
fields to the register reset values (``CTRL`` 0, ``D`` 13, ``STEP`` 0,
``KP`` and ``KI`` 31, ``TAU_GAIN`` 0, ``LMS_STEP`` 15) until the resend's
apply. ``dout_valid`` is 0 and ``din`` is ignored while the core is in
reset.

The register file keeps its shadow and committed sets and holds its ready
signals at 0 until the resend is done. It sees the core reset through
``rst_q2``, so its ready signals fall at the second ``aclk`` edge after
``rst_n`` is first sampled low. A write that completes at or before then
lands in the shadow set and is sent to the tiles by the resend as part of
the pending set. A ``COMMIT`` that completes at or before then copies the
shadow set to the committed set at its handshake, so the resend applies
it and it is not lost. An address or data taken at or before then without
its other half is kept, and its write completes after the resend.

The core reset first acts two edges after the first low sample of
``rst_n``. The response of a ``COMMIT`` performed at edge ``e`` whose
apply the reset drops, or that is performed after the core reset first
acts, is given at the later of ``e+2`` and the first ``aclk`` edge after
the edge at which the core reset first acts. ``STATUS[1]`` reads 0 for a
read whose handshake is after that edge, until a ``COMMIT`` is taken
after the resend.

5.2 AXI reset
-------------

``s_axi_aresetn`` is sampled at every ``aclk`` edge by one register. While
it is 0 the register file returns both its shadow and committed sets to
the reset values and every ready and valid output of the slave is 0.

Let ``y`` be the ``aclk`` edge at which ``s_axi_aresetn`` is first
sampled low. The internal AXI reset drops any apply in flight at ``clk``
edge ``y+1``. The top's loads of that apply, at the edges of the
specification's section on field timing, take place up to ``y+1`` and
are dropped from ``y+2`` on. A marker that is on the tiles' ``cfg_apply``
pins in cycle ``y`` or earlier still reaches them, so the tiles load
their active copies at edges up to ``y+2``. A tile that loaded its
active copy also loads its gradient copy four edges later. Fields that
the apply has already loaded keep their new values. The core keeps
running with its running fields until the resend's apply, which loads
the reset values.

5.3 Resend and first access
---------------------------

Let ``s`` be the first ``clk`` edge at which both internal resets were
released in the preceding cycle, and ``D`` the committed value of
``DELAY``. The register file puts entry ``j`` (0 to 32) of the committed
set on the configuration bus in cycle ``s+j`` and requests the apply in
cycle ``s+33``. The apply loads the fields as a commit's does, with
vector ``n = s+36``, and its marker is on the tiles' ``cfg_apply`` pins
in cycle ``s+37+D``. Entry ``j`` of the pending set follows in cycle
``s+39+D+j``, the last in cycle ``s+71+D``. When ``rst_n`` is released
last, with its first high sample at edge ``x``, ``s = x + 2``. When
``s_axi_aresetn`` is released last, with its first high sample at
``aclk`` edge ``y``, ``s = y + 1``. The ready signals rise at the first
``aclk`` edge after edge ``s+71+D``, and the first access can complete at
the edge after that.

5.4 Minimum reset lengths
-------------------------

``rst_n`` must be low for at least 4 ``clk`` cycles and
``s_axi_aresetn`` for at least 2 ``aclk`` cycles.
