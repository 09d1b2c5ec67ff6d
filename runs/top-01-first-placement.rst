.. ----------------------------------------------------------------------------
.. top-01-first-placement.rst
.. First placement of the top level
.. ----------------------------------------------------------------------------

===================================
Top run 01: first placement
===================================

The top was placed on its 670.5 x 268.4 um die with the eight slices in one row
along the south edge and 8 um channels, the generated north-edge pin file, and
the slice read as a macro through the LEF and the slow and fast timing models
written from the placed slice. The slice model rests on ideal clocks and on the
typical-only SRAM views with 10% derate, so the top's timing is an estimate.

The placed summary of the flow's final run read as follows::

    setup wns                         119.4 ps
    setup tns                           0.0 ps
    placed cells                      52970
    scan flops                        14321
    SLVT share                          0.0 %

Timing closes with margin, because every transfer to and from the far slices
has its own register stage. The size does not meet the plan: the top was about
54,600 cells at synthesis against the plan's estimate of 16,000. The eight
landing buffers of 8 x 125 bits, the 562-bit ingress register and the parser's
pipeline of the header words hold most of the 14,321 flip-flops. The plan's
estimate did not count the landing buffers.

Run t02, after the RTL clock gates moved to synthesis, reads as follows::

    setup wns                         151.0 ps
    setup tns                           0.0 ps
    placed cells                      34915
    clock gates                          83

Synthesis gives 33,925 cells with the slices as black boxes, under the 48,000
that the locked limit of 32,000 planned cells allows, but still more than twice
the plan's 16,000. The drop from 54,600 came with the move of the clock gates from
the RTL to synthesis and with an ``INGRESS_DEPTH`` of 8 in the slices; how the
two counts were taken differs between the runs and was not analysed further.

Two faults were left open by this run. The RTL feeds all eight ``scan_in`` ports
into the slices' chains, so the 84 ``axil_clk`` flip-flops have no chain of their
own and chain 0 mixes the two clocks. ``scan_en`` ends behind a 66-deep buffer
chain after repair, which still passes but needs a tree of its own.
