eco-trial: the timing ECO stage on a small routed design
=========================================================

``flow/scripts/eco.tcl`` was written for the routed lane and block, and tried on
the small example design that ships with the flow (about 430 cells, routed by
the flow's own settings for the kit), since neither level had a routed database
in the session. The trial's constraints were the example's with a 25 ps
transition limit on the outputs and 45 ps on the design, so that the stage had
misses to mend; hold margin 20 ps, setup margin 0. The stage's report (the
margins' unit there was printed as ns by a slip since corrected to ps)::

   before: setup -242.1 ps, hold 28.6 ps, slew violations 67, capacitance violations 0
   after: setup -241.6 ps, hold 28.6 ps, slew violations 0, capacitance violations 0
   cells: 430 before, 694 after, 4 new or resized, 0 removed; 9 nets routed again
   detailed routing violations after the ECO: 0

(The 694 counted the fill cells too; the report now counts cells without fill.)
The example's setup miss is its output budget, which sizing alone does not reach.

What the trials on the way found
--------------------------------

- The resizer's buffering moves (``repair_design``, rebuffering in
  ``repair_timing -setup``) need trees from global routes, which a routed
  database does not give: ``RSZ-0074`` (found route to 1 pins, expected 2), or a
  crash in ``grt::GlobalRouter::getPinGridPositions``. Without
  ``global_route -start_incremental``, any resize crashed in the global router's
  callback (``grt::GlobalRouter::addDirtyNet``). The stage therefore starts the
  incremental global route, sizes for setup only, lets the resizer add hold
  buffers at the loads (22 in a trial with a 50 ps margin, whose legalization
  then failed as below; the trial reported above needed none), and mends transition by sizing up the
  driving buffer or adding a buffer at the loads (``insert_buffer`` with
  ``-buffer_name`` and ``-net_name``; without names it crashed).
- ``extract_parasitics`` in the same session as ``detailed_route`` made the router
  see 1,900 violations and broken nets that no edit had touched (the wires'
  encoding is rewritten by extraction); a detailed route of the unchanged routed
  database after extraction showed the same. Without extraction it showed 4. The
  stage therefore reads a SPEF extracted in a session of its own
  (``extract_spef.tcl``), and extracts again only after writing its database.
- Legalizing with the unchanged cells locked failed on this dense example with a
  50 ps hold margin (six hold buffers found no room); the stage then legalizes
  with every cell free and routes again every net of a moved cell.
