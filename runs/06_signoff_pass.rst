Whole sign-off, A stepping
==========================

Run 16, the fifth whole run of the sign-off command (03:01, 20 minutes with ``--record``), was made on the layout of commit df9b4be, rebuilt by ``make views``. The DEF is the same, line for line, as that of run 15: only the unmatched ``scan_out`` exception had left the functional constraints. The testbench was that of commit 7460633, with the answered mutants::

  PASS  slack        42 of 42 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 1212 s
  PASS  lvs          11 of 11 items passed
  SIGNOFF PASS clutha_htc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv``. Our own checks then passed on the same database: ``check-clock`` (skew 0.125 ns, insertion 1.611 ns on ``clk``; 0.009 ns and 0.439 ns on ``pclk``), ``check-final`` (4.000:1, 58.53% final utilization by the specification's definition, spares 2.29%), ``scan-shift`` and ``xcheck`` on the final netlist, and the runs of each that must fail on a bad input.

Notes that the run printed and that stay open:

- Metal density was not checked (``[decks] density`` is not set).
- The rtl check rests 235 of 15,696 compare points, in the peak finder's ranking registers, on 20,000 random cycles rather than a proof.
- The extraction rules are nominal only, so the slow and fast corners scale the capacitance by 1.12 and 0.88.
- The SRAMs are black boxes for DRC and LVS.
- Activity for power comes from a run without cell delays, so glitch power is left out.
