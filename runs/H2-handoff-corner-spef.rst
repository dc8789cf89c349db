H2: hand-off views at sign-off's RC corners
===========================================

H1 checked the hand-off views of R3 and failed on 85 unannotated drivers. It also found that both timing models had
been written on one nominal SPEF, while sign-off times the slow corner with max RC and the fast corner with min RC.
The kit's extraction rules are nominal only, and sign-off takes max and min RC as every capacitance times 1.12 and
0.88. This run checks the views of R4 (commit 40db887) after three changes:

- ``make handoff`` keeps the nominal extraction in ``build/handoff/run/`` and writes ``pteropod_slow.spef`` and
  ``pteropod_fast.spef`` from it with every capacitance, grounded and coupling, times 1.12 and 0.88
  (``scripts/handoff_spef.py``). Resistance is left as extracted.
- Each timing model is written on its own corner's SPEF, in a session that loads only that corner. The tree side of
  the check scales its own extraction by the same factor.
- Nets without metal are written into the SPEF with no capacitance. There are 88: the 84 unread SRAM outputs and the
  four unread APB inputs. A net of more than one pin without metal stops the view, since it would be an open.

``make handoff check-handoff`` on commit 73eefb9 passed every item and ended with exit code 0. Excerpt::

    handoff: 88 nets without metal written with no capacitance
    ok   annotation:slow: 0 unannotated drivers (0 of them with a load), 0 partly annotated
    ok   ports:slow:clk_core: 92 ports (0 without a path on both sides), worst model less flat: setup -0.6 ps
         (pix_column[6]), hold -2.6 ps (rec_valid)
    ok   latency:clk_core:slow: 1.357 to 1.712 ns over 9101 pins, hand-off SPEF 1.357 to 1.712 ns; model's own
         clock tree 1.428 to 1.631 ns

Worst port of each group in flat timing, with the budgets counted from the clock at its pin:

=========================================  ====================  ====================
figure                                     H1, nominal RC        H2, corner RC
=========================================  ====================  ====================
unannotated drivers (slow, fast)           85, 85                0, 0
clk_core outputs, worst setup (slow)       +0.790 ns             +0.574 ns
``rec_ready`` hold at the pin (slow)       -0.952 ns             -0.993 ns
``rec_ready`` hold at the pin (fast)       -0.447 ns             -0.431 ns
lane inputs, worst setup (slow)            +4.856 ns             +4.827 ns
lane inputs, worst hold (fast)             +0.921 ns             +0.923 ns
clk_core insertion (slow)                  1.306 to 1.650 ns     1.357 to 1.712 ns
clk_core insertion (fast)                  0.599 to 0.756 ns     0.577 to 0.728 ns
model less flat, largest difference        0.7 ps                2.6 ps
=========================================  ====================  ====================

The models now carry the corner RC, so they are no longer optimistic against sign-off by the 30 to 216 ps that H1
measured on the clk_core outputs. Model and flat timing still agree within the 20 ps tolerance at every port. The
negative hold figures of ``rec_ready`` are the hold it needs at the pin, which the chip's tree removes when it is
balanced to the insertion delay (``doc/integration.rst``).

Not checked here, as in H1: the models at other input transitions and loads than 0.15 ns and 20 fF, a ``shift``
model, and exceptions with ``-through`` or ``-to``, which the model writer leaves out. The scaling follows sign-off's
stated factors and was not compared with sign-off's own corner timing port by port.
