Flat timing of t17 with r15
===========================

This record gives the worst paths across the partition edge from the flat
timing of the top run t17 with the partition run r15. The four copies of
``acl_port`` are read as their routed netlist with the partition's own
parasitics (``read_spef -path``) inside the top's netlist and parasitics, all
as sign-off extracted them, and timed with the top's constraints for each
mode, propagated clocks and the sign-off derates (5% on cells and nets, 10%
on the SRAM and PLL views). The command was ``make check-flat`` with the
checks' default inputs, which are the sign-off folders of t17 and r15. The
five sessions took 10 minutes on 4 threads.

::

    check-flat: PASS, setup WNS 21.2 ps, hold WNS 1.3 ps over 4 sessions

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
     - 46.3
     - ``u_link2.u_desc_spine.g_skid.main_data[68]``
     - ``u_port2/u_ingress.input_data[68]``
   * - func, SS
     - hold
     - 102.8
     - ``u_port1/u_egress.res_data[24]``
     - ``u_link1.u_result_spine.entry[0][24]``
   * - func, TT
     - setup
     - 218.9
     - ``u_port2/u_ingress.desc_ready``
     - ``u_link2.u_desc_spine.g_skid.main_valid``
   * - func, TT
     - hold
     - 72.3
     - ``u_port1/u_egress.res_data[24]``
     - ``u_link1.u_result_spine.entry[0][24]``
   * - func, FF
     - setup
     - 311.8
     - ``u_port2/u_ingress.desc_ready``
     - ``u_link2.u_desc_spine.g_skid.main_valid``
   * - func, FF
     - hold
     - 51.2
     - ``u_port1/u_egress.res_data[24]``
     - ``u_link1.u_result_spine.entry[0][24]``
   * - shift, SS
     - setup
     - 5,843.5
     - ``scan_in[11]`` (port)
     - ``u_port1/gen_field[5].u_lookup.way_address[9]`` (``SI``)
   * - shift, SS
     - hold
     - 105.5
     - ``u_port1/u_ingress.desc_ready``
     - ``u_link1.u_pacer.partition_up``
   * - shift, FF
     - setup
     - 6,247.0
     - ``scan_in[11]`` (port)
     - ``u_port1/gen_field[5].u_lookup.way_address[9]`` (``SI``)
   * - shift, FF
     - hold
     - 62.2
     - ``u_port1/u_ingress.desc_ready``
     - ``u_link1.u_pacer.partition_up``

The worst functional setup path is a descriptor bit from the top's last
station register into the partition's input register. Its lines at SS, from
the report:

::

     2.1  448.2 ^ u_link2.u_desc_spine.g_skid.main_data[68]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    95.8  544.0 v u_link2.u_desc_spine.g_skid.main_data[68]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    ...
    69.8  855.1 ^ u_port2/input93/Y (HB1xp67_ASAP7_75t_R)
    ...
    47.1 1002.3 ^ u_port2/hold7248/Y (HB2xp67_ASAP7_75t_R)
     0.8 1092.5 ^ u_port2/u_ingress.input_data[68]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -21.4 1071.1   clock uncertainty
    10.7 1081.8   clock reconvergence pessimism
   -33.1 1048.7   library setup time
          46.3   slack (MET)

The capturing register is clocked at 378.5 ps from the PLL pin, 69.7 ps
before the launching one (448.2 ps), so the bit has that much less than a
period. Four hold buffers inside the partition add 147 ps to the path. They
serve the fast corner, where the top's shortest descriptor input still takes
61.5 ps beyond the partition's minimum budget of 0 ps (``make
check-budgets``).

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
     - 5,843.5
     - 1.3
     - setup and hold
   * - shift, FF
     - 6,247.0
     - 6.3
     - hold

The least hold slack, 1.3 ps in shift mode at SS, lies on the top's own
paths, not across the partition edge. Each session counted 169,703 leaf cells
with no loaded net left without parasitics.

Not run
-------

Shift mode was not timed at TT. The SRAM and PLL views are typical only or
estimated, so every figure that passes an SRAM or the PLL is an estimate.
