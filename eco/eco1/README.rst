=======================================
ECO 1: LOOP resets to the nominal gains
=======================================

These files run at commit 178bc70 (release 1.1), where the make fragments
stand in ``mk/``, the stage script in ``flow/scripts/``, the scripts in
``scripts/eco/`` and the sign-off configuration in ``signoff/``. Release 2.0
holds the change in its sources and needs no ECO, so they are kept here,
outside the build and CI, as they were at that commit. Run ECO 1 from a
checkout of 178bc70.

Release 1.0 resets ``LOOP`` to 0x0000_0A04 (``KP_SHIFT`` 4, ``KI_SHIFT``
10), and firmware then writes the nominal gains 0x0000_0602. ECO 1 makes
0x0000_0602 the reset value. It is a functional ECO on the released layout,
so the release sources stay as they are, and ``make eco1-src`` applies the
patches here to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/`` in
``build/eco1/src``. The build fails if a hunk does not apply exactly.

Patches
=======

``rtl.patch`` changes the reset value of the two gain fields in the
register file, and in the timing loop that of the gain synchronizer, the
previous gains and the gains in use (``10'h144`` becomes ``10'h0C2``,
the same gains packed as ``{KI_SHIFT, KP_SHIFT}``). Nothing else in the RTL
changes.

``tb.patch`` sets the testbench's ``LOOP_RESET`` to 0x0000_0602, and the
bench's copy of the loop takes its gains from it at every reset. The bench
writes ``LOOP`` only when the register does not hold the case's gains
already, so the cases generated at the nominal gains (the workload, pull-in
and drift cases) now run on the reset value. The pull-in and drift
scenarios read ``LOOP`` after reset, check it against the reset value and
fail if ``LOOP`` is written on the bus. The ``ahb`` scenario also reads
``LOOP`` in the first ``hclk`` cycle after ``hresetn``, from a written value
of 0x0000_0305.

The model takes the gains as arguments and carries no reset value, so it has
no patch.

Checks
======

``make eco1-check`` builds the copy and runs the testbench's twelve runs on
it. The timing loop reloads its gains from the register within a few
``clk_core`` cycles of a reset, long before its first update, so the bench
cannot see the timing loop's part of the change. Only the register file's
part shows at the ports. The timing loop's part is proved by equivalence:
the ECO layout against the patched RTL (``make eq-eco1`` and the sign-off's
``rtl`` check) and against the patched RTL's netlist (the sign-off's
``equiv`` check). The same layout against the release RTL is not equivalent.
The sign-off's ``rtl`` check on the ECO top is open as a ``tool:`` row in
``signoff/pending``: at its default random draw it pairs none of the
combiner's, weight registers' and FIFOs' arrays, which the ECO does not
touch, and at another draw it passes (record r12). ``make eq-eco1`` stands
in for it.

The layout stage and its sign-off are described in the plan (Inner receiver
plan, section Engineering changes).
