First equivalence check of the channel
======================================

The first check of a channel netlist against its RTL ended after 9 min 47 s with no
answer (exit 2). The checker found no partner for 240 registers of the reference, among
them ``u_ingress.spendable``, and asked for the reset to be named. The netlist came from
RTL of a few minutes earlier, which did not have that register yet, and the job named no
reset.

We changed three things at once, so the run does not tell which one mattered most:

- The job names ``rst_n`` (both resets at the top) and holds it for three cycles.
- Synthesis keeps every register in the polarity of the RTL, although the kit's flops
  have only an inverted output.
- Make builds the reference from the same RTL as the netlist, because the check reruns
  whenever the content of the netlist or of the RTL changes.

The channel was then proved equivalent in 9 s, and the scheduler and the top in a few
seconds each. The placed netlists of all three levels, with scan flops and stitched
chains, are proved too, with ``scan_en`` held at 0 and the scan outputs removed from both
sides. A netlist with one AND gate turned into an OR was refused (exit 1) with the gate
named. The log lines are in ``tools/logs/equivalence_first.txt``.
