Run 11: the sign-off timer's slew list in the ECO
=================================================

Run 11 keeps the RTL and the flow of run 10 up to the routed stage and changes only the ECO (commit f1bdb3f). Its layout is that of the README's commit. It answers the one electrical miss of run 10: seven pins over the 320 ps slew limit at the slow corner and two at the typical one, all at the far end of long, thin wires.

Cause
-----

The place-and-route tool and the sign-off timer read the same extracted wire differently. On run 10's final database and its own extraction, OpenROAD's timer (the delay calculation that sign-off uses) read 393.3 ps at ``u_ingress_rx.r_data[130]/SI`` and 410.4 ps at ``u_host_a.u_h2c.payload_store_n[5][52]/SI``, where the place-and-route tool read 252.7 and 286.1 ps. That tool offers no other delay calculation, so its repair cannot see these pins, and the repeaters on wires over 150 um of run 10 did not reach them: the scan input above hangs on a 204 um wire from a repair buffer (``load_slew60049``).

Change
------

The ECO stage first lists, with OpenROAD's timer at the slow corner on the routed database and the flow's extraction, every pin whose slew is within ``SLEW_MARGIN`` (10%) of the limit, that is over 288 ps (``flow/slew_pins.tcl``). The ECO then puts a BUFx4f ahead of each listed input pin, one buffer for the listed loads of a net, half way from the driver to their mean place, and one beside each listed driver that takes all its loads. The stage's own repair, timing repair and routing follow as before, and the list is taken again on the result.

Figures
-------

The build started from run 10's routed database (the stages before the ECO are unchanged and give the same files) and ran the ECO and final stages with eight threads. A build of commit 129c6cd from an empty folder, eight threads, gave the same final DEF, byte for byte. ``make handoff`` wrote every view from that build.

========================== ============== ==============
figure                     run 10         run 11
========================== ============== ==============
pins over 288 ps, listed   --             232 before the ECO (95 over 320)
buffers from the list      --             30
pins over 288 ps after     --             0
setup WNS slow (flow)      +3.6 ps        +4.6 ps
hold WNS fast (flow)       +7.3 ps        +7.3 ps
global route overflow      6 edges        6 edges
router DRC                 0              0
``clk_core`` slow          471.8 / 64.1   471.1 / 64.0
``clk_host`` slow          436.4 / 29.9   435.9 / 30.0
``clk_mgmt`` slow          438.2 / 13.8   437.6 / 13.8
``clk_core`` fast          325.1 / 58.2   324.5 / 58.2
crossing slow, worst       29.7 / 21.1    29.7 / 21.1
========================== ============== ==============

Clock rows give insertion and skew in ps from the project's clock report; crossing rows give ``clk_host`` and then ``clk_mgmt`` against ``clk_core``. The fast corner reads 292.5 and 296.0 ps for the divided clocks and 28.7 and 19.1 ps on the crossing pairs; 42,314 paths between clocks, none failing and none under a multicycle exception. Before the ECO most of the listed pins are scan enable pins that the stage's own repair buffers anyway; the pins that it had left were those of run 10's sign-off.

Sign-off
--------

``signoff run signoff/ntb_engine.toml --only electrical,slack`` on this layout, with run 10's pending list::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*/*: nothing fails under the pending row ntb_engine:electrical:slew/*/*: remove the row
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.714 setup_slack_ns=0.004163 hold_slack_ns=0.007024

The worst slew is now 283.2 ps at the slow corner (``u_ingress_rx.r_data[85]/SI``) and 231.6 ps at the typical one, so the slew row went from the pending list. ``--only drc`` on the same layout found the same 3 V0.M1.AUX.3 markers as in run 10, at the same places::

    OPEN  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (107.47, 78.44), (133.64, 83.83), (228.94, 121.36)

The equivalence of the routed netlist with the RTL passes (55 s), and on the routed netlist the scan shift simulation passes through all 32 chains (332 to 1,448 flops), the four-state reset check passes (40 outputs known in every sampled cycle, resets together and staggered) and SLVT is 11.0% of the cells at 64.7% utilization. The picture is 11_route.png.

The whole sign-off run of this session ran on run 10's layout, which had been rebuilt from an empty folder at commit 46ba455 and gave the flow figures of run 10 again; its results are in run 10's record.

Open
----

- ``clk_core`` misses its insertion cap by 91 ps and its skew by 4 ps at the slow corner.
- Global routing leaves 6 overflowing edges, which the detailed router routes clean.
- The scan chains are still up to 1,448 flops long.
