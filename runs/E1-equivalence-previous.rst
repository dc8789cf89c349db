E1: the gated netlist against the release 1.0 RTL
=================================================

The RTL-to-netlist equivalence check cannot judge a clock gate's enable, because the gates are cells on both sides.
To show that the 120 new gates change no function, we compared the synthesized netlist of commit 4fa411a with the
RTL of release 1.0 (commit a327f38, taken from the repository's history), whose label codes, inbox entries and
merge-log entries load through enables in every cycle's clock. The checker reads each library clock gate of the
netlist as the enable of the flops behind it, pairs no register by name (the register names changed with the
generate blocks), holds ``scan_en`` at 0 and compares every output from any start state of the netlist
(``make equivalence-previous``, with its job file in ``tools/``).

The proof passed in 5 min 33 s on 8 threads, with the certificate accepted by the checker's proof checker and no
compare point left to simulation. Glitches on clocks and resets are not looked for, as in the RTL-to-netlist check.
The checker's lines are in ``tools/logs/equivalence_previous.txt``.

The wrong case ``tests/cases/equiv_previous_bad`` removes the take term from the inbox gates' enable, so the inbox
no longer moves towards its head. With it the checker found no partner for 1,489 registers and ended without a
proof (exit 2), so the target fails, as ``make equivalence-previous-bad`` requires. It gave no counterexample trace:
a difference in the inbox needs a line end, a gap pass and pixels that wait, far deeper than its search. A trial
with the reset named was abandoned unfinished.

The check runs in ``make signoff`` after the hand-off check. It needs the 1.0 commit in the checkout, so it is not
part of CI.
