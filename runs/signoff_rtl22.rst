Sign-off checks of rtl-22
=========================

Run rtl-22 is the first layout of the repaired RTL: the RTL of commit
d838d52 through the flow of commit a85b310, in an empty build folder. Its
flow differs from rtl-21's in the timed scan enable, the double-width rule
on every clock net above the last stage, the grid changes of
``peak_power.rst`` (blocked gaps in the edge rows, wider bridges with longer
landings, interleaved fingers in the corridor bands) and a third round of
read-register clock buffers in the closing stage.

The whole sign-off run was not made. Sign-off's checks ran in groups with
``--only``, each into a folder of its own, while other work shared the
machine: the bench (16 of 16 items), the mutants of both draws, and the
layout's checks. DRC, LVS, the gate-level runs, coverage and the record were
not run on this layout.

Flow
----

=========================  ===========  ===========  ==========================
Stage                      clk setup    clk hold     Note
=========================  ===========  ===========  ==========================
tree (``cts_slack``)       +0.099 ns    +0.100 ns
global route               -0.708 ns    +0.027 ns    4,648 congested gcells
routed repair              -0.216 ns    +0.097 ns    ``u_ssn_0`` macro reads
closing stage              +0.072 ns    +0.051 ns    three buffer rounds
finished, extracted slow   +0.076 ns    -0.046 ns    7 hold endpoints
finished, extracted typ    +1.548 ns    -0.042 ns    8 hold endpoints
finished, extracted fast   +2.507 ns    +0.093 ns
=========================  ===========  ===========  ==========================

The routed repair left the read registers of the SSN table's macro
``u_ssn_0`` 0.22 ns short: the macro's clock leaf was slow (0.70 ns through
a ``buf_4`` and 0.42 ns through the leaf buffer), and two rounds of buffers
on the registers' clock pins left them 0.02 ns short in the closing stage.
A third round closed them. The hold misses of the finished layout lie on
``west_tdata`` inputs into the ingress's spare registers, whose clock
arrives 0.51 ns after the tree's mean at the slow corner, where the inputs'
minimum delay counts from::

    Startpoint: west_tdata[0] (input port clocked by clk)
    Endpoint: u_front.u_ingress.spare_data[0]$_DFF_P_
                                  3.318   data arrival time
                                  3.364   data required time
                                 -0.046   slack (VIOLATED)

The closing stage read +0.051 ns of hold there, and its margin of 0.05 ns
did not cover the 0.1 ns between its parasitics and the finished layout's
extraction. The margin is now 0.15 ns (commit fe40392); run rtl-23 is
rtl-22 from the closing stage on with that margin.
