Equivalence with unknown values in the RTL
==========================================

The first equivalence run on the full synthesized netlist (96,113 cells, 15,174
registers) ended after 13 minutes without an answer: the search found no relation
between the registers of the RTL and those of the netlist. The reference's
findings named two unknown values, both from reads that can pass the end of an
array: ``cache`` in ``trigger_wait.sv`` (six entries) and ``counter`` in
``reg_file.sv`` (eleven entries). Simulation gives x there and synthesis any
value, while the job held the netlist to agree with every value that the x could
take. A second run that also named the three resets was stopped after 22 minutes,
still without an answer.

The job now lets an unknown of the RTL take any value whenever the findings name
one. The synthesized netlist and the placed netlist, with its eight chains
stitched and the scan enable held at 0, then both proved equal in under a minute.

=============================================  ==================  ===========
Run                                            Result              Time
=============================================  ==================  ===========
synthesized, unknowns held to every value      no answer           13 min
the same, with the resets named                stopped, no answer  22 min
synthesized, unknowns take any value           equal               under 1 min
placed and stitched, unknowns take any value   equal               under 1 min
=============================================  ==================  ===========

The two reads stay in the RTL. A power-of-two array or a default for the
out-of-range index would remove the finding and let the stricter setting run
again. Not checked here: glitches on clocks and resets and the clock crossings,
which the job leaves to other checks, and the SRAMs beyond their pins.
