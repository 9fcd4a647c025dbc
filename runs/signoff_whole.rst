Whole sign-off run on the routed layout
=======================================

1 Run
-----

Run SO3 is ``signoff run`` with every check, on R9's final DEF and GDS, from a copy of ``signoff/fold_engine.toml`` of
commit a72e62c whose ``[files]`` and SRAM LEF point at R9's build folder (``build/flow_route``), with 6 threads. It was
started at 22:31 and had not ended when this record was written: DRC was still running. The lines it had
printed are in ``excerpts/signoff_whole_partial.txt``.

2 Result so far
---------------

Of the checks that had ended, all passed except ``structure`` and ``mutants``, as listed below.

==================  ========================================================================================
Check               Result
==================  ========================================================================================
structure           Failed: ``cfg_address[0]`` and ``cfg_address[1]`` are unread inputs. The register port
                    addresses 32-bit words, so the bits are unread by design; commit aee11df lists them under
                    ``[[allow]]`` with that reason. Not run again since.
ir                  Passed: 0.61% worst static drop on VDD and on VSS, fed only at the 126 met5 strap ends
                    (review finding R10); an estimate, because the SRAMs' power is the 8 mW per macro that the
                    specification assumes
slack, clocks       Passed: the same layout as SO2
gatesim             Passed: every run on the synthesized and the final netlist, from three random starts and all ones
equiv, rtl          Passed, with ``scan_en`` and ``test_mode`` held at 0
crossings           Passed: seven crossings and the reset schemes, in ``func``
routing, antenna    Passed
lvs                 Passed: every pin and port on its net, the SRAMs as the kit's black boxes
mutants             Failed only on a pending row under which nothing failed any more: the bench caught enough
                    mutants, and commit bfdaad1 removed the row
drc                 Not ended at the time of this record
record              Not run: ``runs/signoff.csv`` has not been written
==================  ========================================================================================

The design is therefore not signed off. The next whole run is to be made from the configuration as committed, after the
build folder that ``make route`` writes, and recorded with ``--record``.
