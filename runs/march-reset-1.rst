March's failing address after reset: the project's own test at the hub's ports
===============================================================================

A one-line fault passed every CI test: in ``rtl/hub/lbist_march.sv``, line
278, ``fail_address <= '0;`` (the reset branch of the first-failure register)
made an empty statement, so ``MARCH_FAIL_ADDR`` keeps its value through
``rst_n``. Record ``hub-route-check-1`` added the missing check to the hub
bench's ``test=march`` run. The bench file is locked, and its new content
was not locked, so the lock check failed at both levels and with it CI's
two bench steps. The bench is back at its locked content, and the test is
now the project's own, beside the bench. No RTL changed.

The test
--------

``tests/march_reset/lbist_hub_march_reset.sv`` drives ``lbist_hub`` at its
ports with the bench's AXI master and tile model modules, which it
instantiates unchanged; the links, the wavefront ports and the mesh corridor
are held idle. It is built with Verilator as the bench is, and run with seed
1 at 0.909 ns (``scripts/march_reset.sh``, ``make march-reset``).

The expected values come from the interface note, sections Clocks, modes and
resets (``rst_n`` clears the AXI register file and the March sequencer),
Top registers (reset values) and Tile test bus and March C- (the 1,024-cycle
window after ``rst_n``, the first failure's element and address):

1. After power-on and the start window, ``IRQ_ENABLE`` bit 0 is set and a
   March test runs over words 0 to 15 of select 0x0F0, with bit 9 of word
   11 stuck at 1. It must end with ``MARCH_STATUS`` 0x16 (done, failed,
   element 1), ``MARCH_FAIL_ADDR`` 11, ``MARCH_FAIL_COUNT`` at the tile
   model's count (3) and ``IRQ_STATUS`` bit 0 set.
2. ``rst_n`` is held low for 40 cycles with ``s_axi_aresetn`` high. Then
   ``MARCH_STATUS``, ``MARCH_FAIL_ADDR``, ``MARCH_FAIL_COUNT``,
   ``MARCH_DROPPED``, ``MARCH_SELECT``, ``MARCH_LAST``, ``IRQ_STATUS`` and
   ``IRQ_ENABLE`` must read 0, ``MARCH_TIMEOUT`` 1023, and ``irq`` must be 0.
3. After the start window, a second test over words 0 to 7 of select 0x00F,
   with word 3 stuck, must read 0x16, 3 and 3.

A read that differs is printed as ``MISMATCH`` and the run ends with
``MARCH RESET FAIL``; a run with none ends with ``MARCH RESET PASS``.

The fault run
-------------

``scripts/march_reset.sh --fault`` copies ``rtl/`` into its build folder,
finds the first ``fail_address <= '0;`` and checks that it lies in the
``if (!rst_n)`` branch (it stops with ``MARCH RESET ERROR`` otherwise), makes
it an empty statement, and runs the same test on the copy. It passes only
when the run ends with ``MARCH RESET FAIL`` and the mismatch is
``MARCH_FAIL_ADDR`` after ``rst_n``. CI runs both forms.

Runs on this session's main (``march-reset-36``, ``march-reset-fault-36``):

::

   ok after rst_n: MARCH_FAIL_ADDR: 0x00000000
   ...
   MARCH RESET PASS

   fault: lbist_march.sv line 278 now reads:       ;
   MISMATCH after rst_n: MARCH_FAIL_ADDR: read 0x0000000b, expected 0x00000000 (mask 0xffffffff)
   MARCH RESET FAIL 1 register reads differ

Each run takes about 30 s, most of it the Verilator build.

CI on a clean clone of commit ebad2bc with an empty HOME (``ci-36``): 18
steps passed in 18.3 minutes, ``march-reset`` in 28 s and
``march-reset-fault`` in 32 s, with the same two outputs. The clone lay away
from the lock's folder, so its lock check read N/A; ``signoff run --only
lock`` on main passed at both levels (3 of 3 items each).

The M6 spacing marker
---------------------

The other fault of record ``hub-route-check-1`` (sign-off's routing check
found an ECO net 0.064 um from the H-tree trunk's 0.096 um wire on M6) has
no CI test, and no output that CI can make shows it. CI runs the slice to
placement and the hub to synthesis in about 20 minutes; the marker exists
only on the hub's final database after the detailed route and the ECO's
route, which take about 3 h on this machine. The checks that see it are
sign-off's routing check and the ``make signoff`` that runs it; the
router's own checker does not see it (record ``hub-route-check-1``). The
mend is in the ECO stage, and sign-off's routing check passes on the
committed stage's final database (``hub-routing-eco-35``).

Not run
-------

The hub's full sign-off, flat timing and clock, scan shift and the hand-off
views were not run in this session. The open items in ``tb/pending`` are
unchanged.
