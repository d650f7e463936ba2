.. ==========================================================================
.. 16_net_lengths_ports.rst  long nets and port slacks of run R2
.. ==========================================================================

==============================================
Run 16: long nets and port slacks of run R2
==============================================

1. Net lengths
==============

``make -f scripts/checks.mk report-net-lengths`` was run on R2's routed
database (``5_2_route.odb``) and the global router's guides of the same
build (``route.guide``), with ``CHECK_RESULTS`` pointed at R2's build and
OpenROAD held to 2 threads. The routed length is taken from the database's
wires by ``report_wire_length -detailed_route``. The global length is summed
over the guide boxes, each box counting the distance between the centres of
its two end gcells (7.2 um), so a box of a single gcell counts nothing.

``report_wire_length -global_route`` after ``read_guides`` was tried first
and not kept. On net ``_005_`` it counted the whole extent of each box
longer than one gcell, which gave 172.80 um against 144.0 um between gcell
centres and 141.91 um routed. Every one of the 73,958 routed signal nets has
guides, and over all of them the gcell-centre figure is 4,003,586 um against
4,081,270 um routed.

The 20 longest signal nets are between 2.29 and 3.55 mm, with routed and
global lengths within 2% of each other. Seventeen of them carry tile write
data from one buffer to the ``wdata_q`` registers of three or four tile
memory wrappers. Two feed fanout buffers, and one is the enable of the clock
gates of ``u_detect/u_stage4_gate``. Ten rows of the table are given below.

.. code-block:: text

   net                            driver cell       fanout  routed (um)  global (um)   ratio
   net38028                       sg13g2_buf_4           7       3549.2       3549.6   1.000
   net34486                       sg13g2_buf_8           4       2755.2       2736.0   1.007
   net34507                       sg13g2_buf_8           4       2625.1       2599.2   1.010
   net34459                       sg13g2_buf_2           5       2560.4       2570.4   0.996
   net34465                       sg13g2_buf_8           4       2543.7       2534.4   1.004
   net33860                       sg13g2_buf_8           4       2451.5       2433.6   1.007
   u_detect/u_stage4_gate.enable  sg13g2_sdfrbpq_2       8       2436.8       2419.2   1.007
   net34505                       sg13g2_buf_8           4       2381.0       2340.0   1.018
   net33871                       sg13g2_buf_8           4       2351.0       2383.2   0.986
   net34471                       sg13g2_buf_2           5       2291.6       2275.2   1.007

Fanout counts the sinks of a net and leaves antenna diodes out, since
``net34459`` carries one.

The script was run once with the guides of run R1
(``/var/cache/oneida_rfi/release``) against R2's database. It stopped as it
should:

.. code-block:: text

   net_lengths: FAIL 68365 guided nets are not in 5_2_route.odb, first _00000_, so the guides belong to another database

A copy of R2's guides without ``net38028`` stopped with ``net_lengths: FAIL
net38028 has no guide in route_without_net38028.guide``, and a missing guide
file with ``LENGTH_GUIDE names no file``. The case of fewer than 20 routed
nets was not tried.

2. Port slacks
==============

``make -f scripts/checks.mk report-port-slacks`` was run on R2's
``6_final.odb`` with the sign-off tool's extracted parasitics of the slow and
fast corners. The script reads ``constraints/func.sdc`` with
``SIGNOFF_MODE=func`` and ``::clock_tree_built`` set, propagates the clocks
and turns on recovery, removal and clock gating checks. Setup is the worst
slack at the slow corner, hold the worst at the fast corner, of the paths
from an input or to an output. The figures are given in the following table,
with each bus in one row.

===================  =========  =====  ===============  ==============
Port                 Direction  Timed  Setup slow (ns)  Hold fast (ns)
===================  =========  =====  ===============  ==============
``in_data[31:0]``    input      32/32  2.638            0.243
``in_valid``         input      1      0.068            0.301
``in_line``          input      1      0.747            0.341
``in_tile``          input      1      2.506            0.144
``in_ready``         output     1      3.294            0.245
``out_data[31:0]``   output     32/32  3.380            0.114
``out_valid``        output     1      3.182            0.192
``out_line``         output     1      3.358            0.151
``out_tile``         output     1      3.422            0.136
``out_ready``        input      1      1.475            0.303
``reg_addr[7:0]``    input      8/8    18.602           0.289
``reg_wdata``        input      24/32  18.552           0.279
``reg_req``          input      1      18.625           0.291
``reg_we``           input      1      18.641           0.290
``reg_rdata``        output     27/32  19.116           0.142
``reg_ack``          output     1      19.122           0.185
``rst_n``            input      1      6.944            (false path)
``reg_rst_n``        input      1      6.912            (false path)
===================  =========  =====  ===============  ==============

Every timed port meets its budget in both corners. The thinnest margin is
``in_valid`` at 68 ps. Its path runs through ``u_input/_1162_``
(``sg13g2_o21ai_1``, 1.895 ns with a fanout of 3) into the enable of the clock
gate ``u_input/u_entry0_gate.u_gate_copy1``, which has a setup time of
0.509 ns. In the three paths that were printed in full (``in_valid`` and
``in_line`` setup, ``out_data`` hold), the budgets count from the clock pin of
``u_fft/u_stage5.u_delay_forward/line[395]``, at 2.234 ns (slow, late
derate) and 0.882 ns (fast, early derate).

The reset ports are timed by their ``set_max_delay`` of 7.35 ns, and their
hold checks are cut by the constraints. The other 33 ports have no timed path
in this mode, and the script lists each with its reason:

=============================  ==================================================================
Ports                          Reason in the report
=============================  ==================================================================
``scan_en``                    held at 0, "Scan shift is off in functional operation"
``test_mode``                  held at 0, "Reset synchronizers are in the path in functional
                               operation"
``scan_in[8:0]``               held at 0, "Scan inputs are held in functional operation, and
                               scan_en masks them"
``scan_out[8:0]``              constant 0 through the inputs that the mode holds
``reg_wdata[31:24]``           no load in the netlist
``reg_rdata[31,29,27,26,24]``  driven by ``sg13g2_tielo``
=============================  ==================================================================

The register bits follow the interface, whose bits that no register
implements read 0 and ignore writes. The constraints give no reason for
them, so the script accepts them only on what the netlist shows (no load, or
a tie cell alone on the net). A port with logic behind it and no timed path
fails the script.

The script was also run with ``SPEF_FAST`` naming a missing file (``FAIL
SPEF_FAST names no file``), and with a copy of ``func.sdc`` in
``build/h9`` that lacks the input delays of the sample inputs. The second
run listed the 35 ports of ``in_data``, ``in_valid``, ``in_line`` and
``in_tile`` and stopped:

.. code-block:: text

   35 ports without a timed path:
     in_data[0]: no setup and hold path
     in_data[1]: no setup and hold path
   ...
   port_slacks: FAIL 35 ports without a timed path, first in_data[0]: no setup and hold

One run stopped with ``STA-0341 incomplete command at end of file`` because
the script was edited while OpenROAD was still reading it. It was run again
after the edit.

3. Not covered
==============

The port figures rest on the kit's SRAM Liberty and on the sign-off tool's
parasitics of the slow and fast corners. The typical corner and the scan
shift mode were not run, and the port figures were not set beside those of
``signoff``. Vias are not counted in either length. The guides that
``5_1_grt.odb`` holds were not compared with ``route.guide``.
