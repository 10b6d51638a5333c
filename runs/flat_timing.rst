Flat timing of e3 with r16
==========================

This record gives the worst paths across the partition edge from the flat
timing of the shipped layouts of release 1.2, the top e3 (release 1.1's top
t19 with the ECO) with the partition r16. The top's netlist and parasitics
are those that e3's sign-off run without DRC wrote in the checkout of commit
3823b84 (ECO of release 1.2, section "Shipped layout (e3)"), and the
partition's those of r16's whole sign-off run in the same checkout. They
were timed by ``make check-flat`` with
``CHECKS_TOP_RUN=build/signoff/groningen_acl_eco``, beside the other own
checks, with the constraints and check scripts of that commit. The four
copies of ``acl_port`` are read as their routed netlist with the
partition's own parasitics (``read_spef -path``) inside the top's netlist
and parasitics, and timed with the top's constraints for each mode,
propagated clocks and the sign-off derates (5% on cells and nets, 10% on the
SRAM and PLL views). The five sessions ran four at a time, 213 to 246 s
each, about 7 minutes in all.

::

    check-flat: PASS, setup WNS 8.8 ps, hold WNS 13.2 ps over 4 sessions

The check read 21.2 ps and 2.5 ps on t18 with r16 (release 1.0), and
10.0 ps and 13.2 ps on t19 with r16 (run record Release 1.1). The full
report of every session, with the 100 worst endpoints and the 10 worst paths
of each path group for setup and hold and the worst paths through the
partition pins, is written to ``build/checks/flat/flat_timing.rpt``. It is
not committed.

Across the partition edge
-------------------------

The paths below are the worst that pass a pin of any of the four partitions,
with the slack of the same check on t18 in the last column. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack
     - Start point
     - End point
     - t18
   * - func, SS
     - setup
     - 46.3
     - ``u_link2.u_desc_spine.g_skid.main_data[69]``
     - ``u_port2/u_ingress.input_data[69]``
     - 68.6
   * - func, SS
     - hold
     - 107.3
     - ``u_port0/u_ingress.desc_ready``
     - ``u_link0.u_pacer.partition_up``
     - 117.0
   * - func, TT
     - setup
     - 224.3
     - ``u_port3/u_ingress.desc_ready``
     - ``u_link3.u_desc_spine.g_skid.skid_valid``
     - 241.4
   * - func, TT
     - hold
     - 76.8
     - ``u_port1/u_egress.res_data[12]``
     - ``u_link1.u_result_spine.entry[0][12]``
     - 82.8
   * - func, FF
     - setup
     - 316.4
     - ``u_port3/u_ingress.desc_ready``
     - ``u_link3.u_desc_spine.g_skid.skid_valid``
     - 323.6
   * - func, FF
     - hold
     - 58.3
     - ``u_port1/u_egress.res_data[12]``
     - ``u_link1.u_result_spine.entry[0][12]``
     - 60.6
   * - shift, SS
     - setup
     - 5,952.5
     - ``scan_in[3]`` (port)
     - ``u_port0/gen_field[5].u_lookup.way_address[9]`` (``SI``)
     - 5,888.4
   * - shift, SS
     - hold
     - 107.3
     - ``u_port0/u_ingress.desc_ready``
     - ``u_link0.u_pacer.partition_up``
     - 117.1
   * - shift, FF
     - setup
     - 6,292.5
     - ``scan_in[8]`` (port)
     - ``u_port1/u_select.group_rule[42]`` (``SI``)
     - 6,263.8
   * - shift, FF
     - hold
     - 67.3
     - ``u_port0/u_ingress.desc_ready``
     - ``u_link0.u_pacer.partition_up``
     - 71.7

On t18 the worst functional setup path across the edge was a result bit
into the top's result station (68.6 ps at SS). On e3 it is a descriptor bit
from the top's descriptor station into ``u_port2``. Its lines at SS, from
the report:

::

     3.4  468.5 ^ u_link2.u_desc_spine.g_skid.main_data[69]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    95.3  563.7 v u_link2.u_desc_spine.g_skid.main_data[69]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    38.4  602.2 ^ _4655_/Y (INVx1_ASAP7_75t_R)
    49.3  651.4 ^ rebuffer3891/Y (BUFx2_ASAP7_75t_L)
    69.3  720.7 ^ load_slew10514/Y (BUFx2_ASAP7_75t_L)
    72.6  793.3 ^ rebuffer7157/Y (BUFx3_ASAP7_75t_L)
    67.2  860.6 ^ u_port2/input94/Y (HB1xp67_ASAP7_75t_R)
    29.9  890.4 ^ u_port2/hold5980/Y (BUFx2_ASAP7_75t_R)
    24.7  915.1 ^ u_port2/hold5981/Y (BUFx2_ASAP7_75t_R)
    46.0  961.1 ^ u_port2/hold5982/Y (HB2xp67_ASAP7_75t_R)
    51.6 1012.7 ^ u_port2/hold7411/Y (HB2xp67_ASAP7_75t_R)
     0.1 1012.8 ^ u_port2/u_ingress.input_data[69]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     1.1 1104.5 ^ u_port2/u_ingress.input_data[69]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -21.4 1083.1   clock uncertainty
     9.3 1092.4   clock reconvergence pessimism
   -33.2 1059.1   library setup time
          46.3   slack (MET)

An inverter and three buffers of the top bring the bit from the station to
the partition's input buffer, whose output it reaches at 860.6 ps. The
partition's four hold buffers behind that input then take another 152.1 ps.
The capturing register, behind the ingress clock gate, is clocked at
390.5 ps from the PLL pin, 78.0 ps before the launching one (468.5 ps), so
the bit has that much less than a period. ``make check-budgets`` gives its
pin the least margin of the descriptor group, 54.2 ps. The least margin of
all, 5.2 ps at ``u_port2/res_data[30]`` (9.7 ps on t18, 4.9 ps on t19), is
below every flat slack across the edge because the budget holds the top's
share alone, while the flat slack also keeps what the partition leaves of
its own share.

Whole design
------------

.. list-table:: Worst slack of each session over all endpoints, e3 and t18 (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - t18
     - Hold WNS
     - t18
     - Judged by the check
   * - func, SS
     - 8.8
     - 21.2
     - 33.2
     - 33.2
     - setup and hold
   * - func, TT
     - 116.3
     - 132.7
     - 20.6
     - 20.6
     - neither
   * - func, FF
     - 177.0
     - 189.4
     - 13.2
     - 13.2
     - hold
   * - shift, SS
     - 5,834.2
     - 5,728.5
     - 17.4
     - 2.5
     - setup and hold
   * - shift, FF
     - 6,259.5
     - 6,232.0
     - 13.2
     - 10.0
     - hold

The worst setup slack, 8.8 ps in func mode at SS, lies on the top's own
path from ``u_link1.u_result_edge.read_slot`` to the port
``res1_data[11]``, not across the partition edge. The port's output delay
counts from the mean clock arrival at the registers, which in the flat
design falls on ``u_port0/gen_bank[1].u_bank.candidate_conjunction[4]`` at
438.1 ps from the PLL pin, 22.3 ps before the launching register
(460.4 ps). Every cell of the path is a cell of t19, and the ECO stage's
net lists name none of its nets. The worst flat endpoint of t19 is not
recorded, so the fall from 10.0 ps was not traced. The worst of t18, inside
the partitions (``gen_bank[14].u_bank.forward_stale`` of each copy), still
holds by 21.2 ps.

The paths that the ECO changed follow closely. The register select of
``u_link1``'s decoder, which the ID's new gates load, limits
``u_link1.u_desc_edge.g_register.data_q[18]`` to 14.8 ps of setup slack, as
in e3's own sign-off. The ID's rewired response bits in ``u_link0``'s
decoder have 20.8 ps (``response_entry[1][1]``), and the worst ``dma_n_data``
output has 68.2 ps (``dma_n_data[574]``), again the sign-off figure.

The least hold slack, 13.2 ps at FF in both modes, lies inside each copy of
the partition, on its scan path from ``u_select.group_priority[14]`` to the
``SI`` pin of ``u_tracker.best_priority[50]``, and equals the partition's own
sign-off hold (r16). The top's path from the port ``pll_div[0]`` to
``u_pll_if.divider[0]`` holds by 17.4 ps in shift mode at SS, where
``pll_div[9]`` held by 2.5 ps on t18. Each session counted 170,684 leaf
cells (168,480 on t18) with no loaded net left without parasitics.

Not run
-------

Shift mode was not timed at TT. Each functional session reports one
unconstrained endpoint and each shift session 32,866, against 33,442 on
t18. Which endpoints make the difference was not looked at. The flat timing
of t19 was not run again in this checkout, and its figures above are those
of the run record Release 1.1. The SRAM and PLL views are typical only or
estimated, so every figure that passes an SRAM or the PLL is an estimate.
