Placed timing of both levels and the three loops
=================================================

Both levels were placed with scan flip-flops, clock gates, 5% derates and the
specification's uncertainty (28 ps setup) at SS, against the plan's rule that
placed timing must be within 5% of the period (WNS no worse than -47 ps) before
the layout goes on.

================  ==================================  ========  ========
Level             Stage                               WNS (ps)  TNS (ps)
================  ==================================  ========  ========
``amo_slice``     detailed placement, ideal clocks    +62.1     0
``pincoya_amo``   legal placement, ideal clocks       +6.2      0
``pincoya_amo``   global route, ideal clocks          +2.0      0
``pincoya_amo``   placement with scan chains          +2.4      0
================  ==================================  ========  ========

The slice's three worst paths all start at ``captured_old[29]`` (the bank data
register, which also takes the older results inside the bank's window) and end
at ``forward_value`` bits, with 62.1 to 63.5 ps to spare. This is the
same-address forward into the ALU, about 18 gates deep, and it arrives at
810 ps against 872.6 ps required. The top's worst placed paths went from the
router ports to the outstanding counters (``rtr2_req_valid`` to
``u_ingress2.outstanding[5]``, +6.2 ps) and from the translation FIFO's head to
``rtr_out_operand_a`` (+14.4 ps). An earlier RTL state missed by 44.9 ps on
``rtr0_rsp_ready`` to ``u_ingress0.outstanding``, and resizing at placement
closed it.

The three loops that may hold no transport register were then timed flat, on
the routed top with the routed slice and each level's extracted parasitics, in
the functional mode at SS (the project's flat timing script, ``make
flat-timing``):

===========================================================  ==========  =========
Loop                                                         Setup (ps)  Hold (ps)
===========================================================  ==========  =========
Forward: result register to the next operation's ALU input   +32.0       n/a
Merge: expected-sequence copy to copy                        +185.4      +62.3
Merge: slice reply head to copy                              +98.0       +230.2
Merge: copy to the slice's ``rsp_pop``                       +188.7      +240.2
Dispatch: credit pulse to grant                              +106.6      +47.6
Dispatch: credit return                                      +200.2      +185.4
===========================================================  ==========  =========

The forward figure is the routed slice's worst path, which is that loop. The
placement runs did not report the merge and dispatch loops by name, so their
placed figures are not recorded. The routed top comes from the flow at commit
684df65 and the routed slice from the flow at commit c5fdd7b.
