Flat timing of t18 with r16
===========================

This record gives the worst paths across the partition edge from the flat
timing of the release layouts, the top run t18 with the partition run r16.
They come from ``make check-flat`` as a step of ``make signoff`` on the clean
clone of commit d6384ce (run record Release 1.0), with the checks' default
inputs. The four copies of ``acl_port`` are read as their routed netlist
with the partition's own parasitics (``read_spef -path``) inside the top's
netlist and parasitics, all as sign-off extracted them, and timed with the
top's constraints for each mode, propagated clocks and the sign-off derates
(5% on cells and nets, 10% on the SRAM and PLL views). The top's netlist and
parasitics are those that the top's sign-off step of that run wrote before
the kernel stopped it. The five sessions took 11 minutes on 4 threads.

::

    check-flat: PASS, setup WNS 21.2 ps, hold WNS 2.5 ps over 4 sessions

The full report of every session, with the 100 worst endpoints and the 10
worst paths of each path group for setup and hold and the worst paths through
the partition pins, is written to ``build/checks/flat/flat_timing.rpt``. It is
not committed.

Across the partition edge
-------------------------

The paths below are the worst that pass a pin of any of the four partitions.
Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack
     - Start point
     - End point
   * - func, SS
     - setup
     - 68.6
     - ``u_port3/u_egress.res_data[23]``
     - ``u_link3.u_result_spine.entry[0][23]``
   * - func, SS
     - hold
     - 117.0
     - ``u_port1/u_egress.res_data[12]``
     - ``u_link1.u_result_spine.entry[0][12]``
   * - func, TT
     - setup
     - 241.4
     - ``u_port2/u_egress.res_valid``
     - ``u_link2.u_result_spine.count[1]``
   * - func, TT
     - hold
     - 82.8
     - ``u_port1/u_egress.res_data[12]``
     - ``u_link1.u_result_spine.entry[0][12]``
   * - func, FF
     - setup
     - 323.6
     - ``u_port2/u_egress.res_valid``
     - ``u_link2.u_result_spine.count[1]``
   * - func, FF
     - hold
     - 60.6
     - ``u_port1/u_egress.res_data[12]``
     - ``u_link1.u_result_spine.entry[0][12]``
   * - shift, SS
     - setup
     - 5,888.4
     - ``scan_in[8]`` (port)
     - ``u_port1/u_select.group_rule[42]`` (``SI``)
   * - shift, SS
     - hold
     - 117.1
     - ``u_port1/u_ingress.desc_ready``
     - ``u_link1.u_pacer.partition_up``
   * - shift, FF
     - setup
     - 6,263.8
     - ``scan_in[8]`` (port)
     - ``u_port1/u_select.group_rule[42]`` (``SI``)
   * - shift, FF
     - hold
     - 71.7
     - ``u_port0/u_ingress.desc_ready``
     - ``u_link0.u_pacer.partition_up``

On t17 with r15 the worst functional setup path across the edge was a
descriptor bit into ``u_port2`` (46.3 ps at SS). On t18 it is a result bit
from the partition's output register into the top's spine result station.
Its lines at SS, from the report:

::

     0.6  445.0 ^ u_port3/u_egress.res_data[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    62.8  507.8 v u_port3/u_egress.res_data[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    15.3  523.2 ^ u_port3/_4946_/Y (INVxp67_ASAP7_75t_L)
    56.8  580.0 ^ u_port3/output149/Y (BUFx2_ASAP7_75t_L)
   124.4  704.4 ^ rebuffer6916/Y (BUFx2_ASAP7_75t_R)
    80.7  785.1 ^ load_slew11254/Y (BUFx3_ASAP7_75t_R)
    71.1  856.2 ^ rebuffer6919/Y (BUFx2_ASAP7_75t_L)
    76.5  932.7 ^ load_slew11263/Y (BUFx3_ASAP7_75t_R)
    73.5 1006.2 ^ u_link3.u_result_spine._198_/Y (AO32x1_ASAP7_75t_R)
     0.0 1006.3 ^ u_link3.u_result_spine.entry[0][23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     0.8 1116.1 ^ u_link3.u_result_spine.entry[0][23]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -21.4 1094.7   clock uncertainty
     9.8 1104.5   clock reconvergence pessimism
   -29.6 1074.9   library setup time
          68.6   slack (MET)

The bit leaves the partition's output buffer at 580.0 ps, and four buffers
of the top take 352.7 ps to bring it to the station's input gate. The
capturing register is clocked at 402.1 ps from the PLL pin, 42.9 ps before
the launching one (445.0 ps), so the bit has that much less than a period.
The same pin has the least budget margin of ``make check-budgets``, 9.7 ps,
because the budget holds the top's share alone, while the flat slack also
keeps what the partition leaves of its own share.

Whole design
------------

.. list-table:: Worst slack of each session over all endpoints (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Judged by the check
   * - func, SS
     - 21.2
     - 33.2
     - setup and hold
   * - func, TT
     - 132.7
     - 20.6
     - neither
   * - func, FF
     - 189.4
     - 13.2
     - hold
   * - shift, SS
     - 5,728.5
     - 2.5
     - setup and hold
   * - shift, FF
     - 6,232.0
     - 10.0
     - hold

The worst setup slack, 21.2 ps in func mode at SS, lies inside the
partitions (``gen_bank[14].u_bank.forward_stale`` of each copy). The least
hold slack, 2.5 ps in shift mode at SS, lies on the top's own path from the
port ``pll_div[9]`` to ``u_pll_if.divider[9]``, not across the partition
edge. On t17 with r15 it was 1.3 ps. Each session counted 168,480 leaf
cells with no loaded net left without parasitics.

Not run
-------

Shift mode was not timed at TT. Each functional session reports one
unconstrained endpoint and each shift session 33,442, as on t17 with r15.
The SRAM and PLL views are typical only or estimated, so every figure that
passes an SRAM or the PLL is an estimate.
