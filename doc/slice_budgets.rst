Slice port budgets
==================

The slice is timed against the mean clock arrival at its own registers, so
each budget below is the time that the top spends outside the slice pin
within the clk period, at SS (0.63 V, 100 C) with 5% late derate. The setup
uncertainty of 28 ps comes on top of the slice's share. Every port is driven
by a BUFx4_ASAP7_75t_R and loaded with 5 fF. The hold side of every port is
0 ps, since every path outside starts at a register of the same clock tree,
except the request inputs (see `Requests and credits`_).

The delays used are read from the kit's SS Liberty at the slews and loads that
these paths see:

==============================================  ==========
Element                                         Delay (ps)
==============================================  ==========
Flip-flop, clock to QN                          95
Isolation clamp (AND2x2) at the slice pin       45
Buffer (BUFx4) at 10 fF                         50
300 um of repeated M4 and M6 wire               275
==============================================  ==========

Speed grades
------------

One layout serves two speed grades. It is built at the 1.2 GHz grade and also
signed off at the base grade. The constraints select the grade by the
environment variable ``SPEED_GRADE`` (``1200mhz`` or ``base``), and read
without it they give ``1200mhz``. Any other value stops the reading with an
error.

.. list-table::
   :header-rows: 1

   * - Item
     - 1200mhz
     - base
   * - clk period (ps)
     - 833
     - 941
   * - Block bank budget (ps)
     - 293
     - 330

The cells and wires outside the slice, and their delays, are the same at both
grades. Only the merge loop and the bank ports change with the grade: the loop
shares out the period, and the bank ports carry the block's own bank budget.
Requests, credits, the spine inputs and the scan ports keep their budgets.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - 1200mhz (ps)
     - base (ps)
     - Derivation
   * - ``bk_rd_en``, ``bk_rd_addr``, ``bk_wr_en``, ``bk_wr_addr``, ``bk_wr_data``
     - output
     - 393
     - 430
     - the block's bank budget at the block pin, clamp 45, edge-strip buffer 50, wire 5
   * - ``bk_rd_data``
     - input
     - 353
     - 390
     - the block's bank budget at the block pin, edge-strip buffer 50, wire 10
   * - ``req_valid`` to ``req_operand_b``
     - input
     - 400
     - 400
     - dispatch register 95 and 300 um of wire 275, derated
   * - ``req_credit``
     - output
     - 460
     - 460
     - clamp 45, 300 um of wire 275, credit counter 100, setup 20, derated
   * - ``rsp_valid``, ``rsp_port``, ``rsp_seq``, ``rsp_tag``, ``rsp_data``, ``rsp_status``
     - output
     - 600
     - 710
     - the slice keeps 200 for the head register and its output buffer
   * - ``rsp_pop``
     - input
     - 560
     - 560
     - 200 in the slice and 360 in the top
   * - ``rst_n``, ``scan_en``
     - input
     - 400
     - 400
     - launched in the spine and carried like a request
   * - ``scan_in``, ``scan_out`` in func
     - input, output
     - 400, 460
     - 400, 460
     - as requests and credits
   * - ``scan_in``, ``scan_out`` in shift
     - input, output
     - 3500
     - 3500
     - tester timing of 3.0 ns at the block's test ports and the trip across the block

Bank ports
----------

The block's bank pins have 293 ps outside the block at 1200mhz and 330 ps at
base. On the way out, a bank output passes the clamp that the top places at
the slice pin and the buffer in the 4 um strip at the die edge, so the slice
pin sees 293 + 45 + 50 + 5 = 393 ps (base 330 + 45 + 50 + 5 = 430 ps). Read
data has no clamp, because only slice outputs are isolated, and sees
293 + 50 + 10 = 353 ps (base 330 + 50 + 10 = 390 ps). The slice registers its
bank outputs and captures read data in a register, so each side leaves the
slice more than 400 ps at 1200mhz and more than 450 ps at base.

Requests and credits
--------------------

Requests are launched by the dispatch registers in the west strip and carried
up to about 300 um east to the farthest slice: 95 + 275 = 370 ps, or 390 ps
with the late derate, rounded to 400. The credit goes back the same way,
through a clamp, and updates the dispatcher's credit counter before its setup:
45 + 275 + 100 + 20 = 440 ps, derated to 460.

The request inputs have a hold budget of 25 ps. In the flat view at FF, every
request bit reaches its slice at least 49.8 ps after that slice's mean
register clock, through the dispatch register and the crossbar's multiplexer,
and the budget takes half of that (run record Power and area recovery).

Merge loop
----------

The reply head outputs and ``rsp_pop`` close one loop in one cycle with the
top: the head register of the slice drives ``rsp_valid``, ``rsp_port`` and
``rsp_seq`` to the top, which compares the sequence number with its copy of
the port's expected number and returns the pop in the same cycle. The period
is shared out as follows:

.. list-table::
   :header-rows: 1

   * - Share
     - 1200mhz (ps)
     - base (ps)
   * - Slice: head register and output buffer to the pin
     - 200
     - 200
   * - Top: clamp 45, select of the expected number by port 60, compare 45, AND tree 60, pop gating 40, buffer and wires 50, derated and rounded up
     - 360
     - 360
   * - Slice: ``rsp_pop`` to the head register, setup included
     - 245
     - 353
   * - Setup uncertainty
     - 28
     - 28

The outputs therefore carry 833 - 28 - 200 = 605 ps at 1200mhz, written as
600, and 941 - 28 - 200 = 713 ps at base, written as 710. ``rsp_pop`` arrives
at 200 + 360 = 560 ps at both grades. The faster clock comes entirely out of
the slice's side of the loop. ``rsp_pop`` must reach only the last
multiplexer in front of the head register, because the slice keeps only
245 ps after it at 1200mhz (353 ps at base). The reply data, tag and status
leave the same head register and are gated by the pop in the top, so they
carry the same budget as ``rsp_valid``.

Shift mode
----------

In shift the clock runs at 10 ns at both grades and ``scan_en`` is 1 by case
analysis. The functional budgets stay as they are. The scan ports take
3500 ps, the block's 3.0 ns tester budget with the trip between the block's
test ports and the slice.
