.. ======================================================================
.. README.rst : trial of clock gates hung on the register tree
.. ======================================================================

=============================================
Trial: clock gates hung on the register tree
=============================================

This trial is not part of the flow. It reads the top's detailed
placement of run P12 and asks how low the register tree's mean insertion
delay can go when the clock gates stop having a tree of their own
(floorplan section 8; runs/top_route.rst 12.1 gives the cause that it
answers). ``run.sh SCRATCH`` patches a copy of ``flow/ptc/clock_tree.tcl``
with ``clock_tree.patch`` and runs it, then runs ``balance.tcl`` on the
saved database; everything is written under ``SCRATCH``.

The patch takes the 228 clock gates off the spine buffer's net before
the tree builder runs, and lists for the builder the spine net, the
``aclk`` net and the gates' own nets (``-clk_nets``), so that it builds
the register tree and each gate's local tree in one call, with no tree
over the gates. Each gate is then hung on its nearest register leaf. A
second ``clock_tree_synthesis`` call in the same session stopped with
CTS-0065 in characterization, hence the single call.

``balance.tcl`` measures at SS on placement parasitics (clock wires as
M5), delays every leaf that drives registers alone by the gated
registers' mean lag in ``TREE_DELAY_BUFFER`` steps, and puts delay
buffers ahead of each gate still early by a step. Moving late gates one
level up the register tree (tried before the padding) made them later,
since the added load slowed the upper nets, and is not in the script.

Results at SS (this trial on P12's placement, against P12's tree stage):

=======================================  ====================  ====================
Figure                                   P12 tree stage        Trial
=======================================  ====================  ====================
Ungated registers' mean, before balance  .                     369.1 ps
Gated registers' lag behind ungated      .                     86.0 ps (mean)
Builder's delay buffers on clk           100                   0
Register mean after balance              705.7 ps              502.1 ps
Standard deviation of register arrival   33.8 ps               59.2 ps
5% to 95% of register arrival            643.0 to 770.1 ps     389.3 to 591.5 ps
Minimum and maximum                      602.8, 777.0 ps       277.1, 625.2 ps
Gates' error after balance               .                     -14.6 to +154.1 ps
=======================================  ====================  ====================

The P12 column comes from the tree stage's database (4_1_cts.odb) timed
the same way; its balance also counts the trunk's delay buffers.

What the trial leaves open:

- The spread is wider than the stock tree's. Registers on leaves that
  also drive a gate were not delayed (the minimum of 277 ps), and gates
  at the west and east edges, where no ungated register stands, hang
  80 to 127 um from their leaf and are up to 154 ps late.
- The trial stops before the trunk, the tiles' balance, hold repair and
  any route, so neither timing nor hold buffers are judged.
