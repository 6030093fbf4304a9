=====================
Cazorla-PFE Documents
=====================

Cazorla-PFE is the persistent-flush engine of a server processor, built in
ASAP7 at 900 MHz as four hardened slices under a top level. Its documents are
listed below.

==========================================  ======================  ==========================================================
Document                                    File                    Content
==========================================  ======================  ==========================================================
Cazorla-PFE Specification                   specification.rst       Design, pipelines, budgets, floorplan, power, test, targets
Cazorla-PFE Interface and Register Map      interface.rst           Ports, formats, registers, resets, TAP, BIST and scan
Cazorla-PFE Integration Notes               integration.rst         Outline, pins, power, clocks, budgets, test modes, views
Cazorla-PFE Design Review                   design_review.rst       Review findings, fixes and the runs that cover them
Cazorla-PFE Model Checking                  model_checking.rst      Protocol and retire-pipeline models and their results
==========================================  ======================  ==========================================================
