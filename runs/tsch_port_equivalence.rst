tsch_port equivalence
=====================

The placed netlist, with scan flops swapped in and chains stitched, is
proved against the RTL with ``scan_en`` held at 0 and the scan outputs taken
off both designs.

The first check, without the synthesis hints, found no partner for 7,248
registers and ended not equivalent. The inferred clock gates replace the
enables of the RTL, so the check needs the gates taken as enables and the
hints of the same synthesis run. With both it passed in 20 s. The checker's
lines are in tools/log_excerpts.rst.

A later run failed again, with a difference at ``tx_data[0]``: after both
resets, the netlist started to transmit while ``egr_ready`` was still low.
The same check passed on netlists synthesized without inferred gates, and
without gates nested under the partition's regional core gate, which at first
pointed at the nested gates. A run on a copy of the RTL taken before
synthesis then proved the netlist with nested gates equal as well. The RTL
had been edited between the synthesis and the writing of the reference, so
the two designs came from different sources.

Synthesis now copies the RTL into its build folder and reads that copy, and
the reference is written from it. A change of the RTL still starts a new
synthesis, by its content.

=============================  ==========  ==========================
Run                            Verdict     Note
=============================  ==========  ==========================
Placed, no hints               not equal   7,248 registers unpaired
Placed, hints                  equal       20 s
Placed, RTL edited midway      not equal   sources differ
Synthesis, no inferred gates   equal       same reference
Synthesis, no nested gates     equal       585 gates, 29,410 cells
Synthesis, from RTL copy       equal       1,214 gates, 21,986 cells
Placed, from RTL copy          equal       flow of 06:22
=============================  ==========  ==========================

The check runs in mode ``replace`` with free registers, with glitches on
clocks and resets not looked for (``control_rule: off``), because the
partition has three asynchronous clocks. Crossings are therefore not proved
here.
