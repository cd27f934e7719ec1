Hub, third full run
===================

The hub was rebuilt from synthesis, after one RTL change that its second
sign-off run called for, with the flow changes below, at 4 threads and 10
for detailed routing. It was first built in the working folder against the
views of the slice's first ECO, then built again by ``make signoff``
against the third-pass slice's views (record ``release-2``), whose figures
the stages table and the sign-off section give.

RTL
---

The second run's ``rtl`` check found 53 registers of ``u_axi`` and
``u_march`` with no partner in the RTL and 53 more that differed through
them. Its ``points.txt`` showed the cause: synthesis named the 80 bits of
the March sequencer's eight unpacked tag timers ``tag_timer[0][0..79]``,
and the comparison, which names them ``tag_timer[tag][bit]``, paired
``tag_timer[1][*]`` with the wrong registers; everything that reads the
timers then differed. The three tag arrays (``tag_timer``,
``tag_address``, ``tag_element``) are now packed, which names each bit
alike in both. Behaviour is unchanged: the hub bench passes (signoff
``--only lock,design,bench``, 15 of 15 items), and ``make xcheck`` passes.
A comparison of the new placed netlist against the RTL
(``signoff run ... --only rtl`` on a copy of ``place.odb``) passed every
register, clock, reset and macro item in 97 s.

The same run's equivalence check had failed on the 32 slice scan inputs
that the stitching rewires; ``[[inserted]]`` now holds them low
(``"u_slice*/scan_in*" = 0``), since a slice reads ``scan_in`` only while
``scan_en`` is 1. ``signoff run ... --only equiv`` on the second run's
database then passed (6 of 6 items, 57 s), and the ``tool:`` row is gone.

Flow changes
------------

Each answers a miss of the second run's sign-off:

- DRC, 20 markers of M6.W.3 and M7.W.3 on the H-tree: the rule's width was
  twice the minimum (64 nm), which the deck bars as an even multiple. It is
  now three times (96 nm), at twice the minimum spacing
  (``flow/lbist_hub/htree.tcl``).
- IR drop, 3.07% on VDD and 2.86% on VSS against 2.25%: the drop map
  (``ir/VDD.voltage.csv``) read 17 to 21 mV all along the western spine and
  1 to 3 mV in the eastern spine, which holds few cells. The spine's M6
  straps reached M8 only through the M7 pairs in the channels and the
  corridor, up to 100 um away. The top grid now carries M7 pairs on a
  10.8 um pitch over the whole die; the slices' own grids clear them over
  each slice (``flow/lbist_hub/pdn.tcl``; a trial of the grid alone showed
  no short and no new spacing fault between M7 straps).
- Tap spread, 17.5 ps flat at SS after routing (6.0 ps at global route):
  the trunk from the clock pin ran on the same M6 line as the western arm.
  It now runs two strap pitches (8.64 um) north of the arms.
- Clock slew at the four lockup-out latches, 148.9 ps at TT against 60:
  the placer had put each latch at the next flop of its chain, up to 115 um
  from its clock buffer. Each latch is now fixed beside its buffer, 2 um
  from the slice's ``scan_out`` pin, and the hop after it is data.
- Electrical, 70 SI pins up to 0.370 ns of slew, and setup -22.0 ps at two
  corridor outputs: chain hops of up to 100 um hung unbuffered on the
  registers' functional nets. Before the global route, every hop over 30 um
  gets a BUFx4f beside its driver (414 of them), legalised with the rest.
- Setup -16.1 ps at ``wf_w_in_data[58]`` and hold -6.6 ps on 105 wavefront
  input registers: a hold buffer on the port's net cost the setup path 38
  ps, and the hold session left the skid registers short because their
  data net was setup-critical. The hold session now leaves input port nets
  alone (except those that feed one register pin, the scan inputs), and
  gives what repair leaves under its margin buffers at the registers' own
  pins (up to four rounds), except at endpoints with less than 50 ps of
  setup slack. The margin is 15 ps (10 before).
- ``insert_buffer -location`` stopped at global route with a floating-point
  exception in the detailed placer's legalisation (``Opendp::pointOffMacro``);
  the scan-hop and hold buffers are put in by database edits instead and
  legalised by the stage's own ``detailed_placement``.

Stages
------

The first build of this flow ran in the working build folder against the
views of slice ECO 1; its last figures were setup -3.7 ps and hold +15.0 ps
at global route, no overflow, and taps 0.3 ps apart. ``make signoff``
(record ``release-2``) then built the hub again from synthesis, against the
views of the third-pass slice, at the same thread counts (4, and 10 for
detailed routing). The figures below are that build's, from the stage logs
and ``reports/`` (the flow's own timing, both corners in one session).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - place
     - +10.9 ps
     - -5.8 ps
     - ideal clocks; 4,018 flops swapped to scan flops, eight top chains
       of 486 or 487 top flops each threading one slice's four chains
   * - cts
     - -11.5 ps
     - +14.3 ps after repair (3 buffers)
     - taps 299.3 ps, slice insertion 203.1 ps from the abstract; top
       registers' mean 502.7 ps against a target of 502.4 ps; scan-exit
       latches 292.2 to 293.4 ps
   * - grt
     - +21.0 ps
     - +15.0 ps
     - no overflow (M2 18.3%, M3 24.5%, M4 14.9%, M5 15.6%, M6 4.9%, M7
       1.0% of resources); 395 scan hops over 30 um buffered; taps 247.2 to
       248.2 ps (1.0 ps apart); worst path the scan exit of ``u_slice2``
       into its lockup latch
   * - route
     - 
     - 
     - 69 minutes at 10 threads; markers 12,544, 2,257, 1,439, 27, 2, 2
       and none after the seventh pass
   * - final
     - -18.1 ps, TNS -456.7 ps
     - 
     - extracted; taps 250.0 to 261.1 ps (11.1 ps apart), the outer
       columns' slices (0, 1, 6, 7) 7 to 11 ps later than the inner ones;
       top registers 448.3 to 495.6 ps; design area 79,548 um2, 77%

Worst setup path at the final stage (``reports/final_setup.txt``)::

   Startpoint: wf_s_out_ready (input port clocked by clk)
   Endpoint: u_wavefront/out_data[77]$_SDFFCE_PN0P_
     476.5  clock network delay (propagated), the port's reference
     550.0  input external delay
      76.8  wf_s_out_ready (in)
      57.3  input1686/Y (BUFx2_ASAP7_75t_L)
      74.2  u_wavefront/_4150_/Y (NOR2x1_ASAP7_75t_L)
      76.7  u_wavefront/place8185/Y (BUFx2_ASAP7_75t_L)
      48.0  u_wavefront/_4198_/Y (AO22x1_ASAP7_75t_L)
    1359.7  data arrival time
     397.0  capture clock network delay (propagated)
    1341.6  data required time
     -18.1  slack (VIOLATED)

The capture register's clock arrives 75 ps before the top registers' mean
(472.5 ps), which the port's budget counts from.

.. image:: images/lbist_hub-final.png

The assembled hub from ``final.gds`` (M5 blue, M6 yellow, M7 magenta): the
eight slices, the spine across the middle and the mesh corridor down the
centre, with the M7 pairs over the whole die.

Sign-off
--------

``signoff run signoff/lbist_hub.toml`` in ``make signoff`` (record
``release-2``, which gives every item): ``SIGNOFF FAIL``, 24 checks
passed. The second run's DRC markers on the H-tree, its clock slew at the
lockup latches, its equivalence and RTL comparison failures are gone:
``drc``, ``clocks``, ``equiv`` and ``rtl`` pass. Open: setup -13.6 ps on 33
wavefront registers, hold -0.6 ps at two scan inputs, four pins over the
slew limit, IR drop of 3.49% and 4.09%. Failed: ``levels``, through the
slice's verdict, and ``record``, whose figures were recorded again after
the run. The tap spread, 17.5 ps flat in the second run, is 10.6 ps at SS
flat over both levels (``flat-clock`` passes).

ECO stage (trial)
-----------------

The scripted ECO (``flow/lbist_hub/eco.tcl``, after
``extract_route.tcl``) ran once through, on a copy of the release-2 hub's
``route.odb`` against that run's slice views, at 10 threads:

- 25 buffers (BUFx4f) halfway along nets whose load pins read over
  0.30 ns at SS, and 165 RVT buffers at register pins under 6 ps of hold at
  FF with over 50 ps of setup;
- 375 nets routed again: markers 645 after the first pass and none after
  the eighth, 47 minutes;
- final stage from ``eco.odb``: setup -23.4 ps in the flow's report.

``signoff run signoff/lbist_hub.toml --only slack,electrical`` on that
final database: hold passes (+3.8 ps at FF, against -0.6 ps), but setup
falls to -19.0 ps on 42 endpoints (-13.6 ps on 33 before), and slew is
worse: the new buffers' own inputs read 0.485 ns (``eco_slew_0/A``), so a
buffer halfway along a net from a weak driver moves the slow edge rather
than mending it. The stage is not used: ``HUB_FINAL_FROM`` stays
``route``. Its slew part needs the driver sized up or buffers at more
than one point, and its hold part a setup bound that counts the new
buffer's delay.
