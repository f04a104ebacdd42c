Runs
====

One row for each run that decided something. Timing is at ss_100C_1v60 with
5% OCV and the constraints of the commit named, with ideal clocks before the
clock tree. Hold is reported from the clock tree on. Area is the standard-cell
area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Core WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - place-1
     - 33924e5
     - placement
     - +1.229
     - 0
     - not run
     - not run
     - not run
     - 22,456
     - 208,248

Records
-------

- place-1.rst: first synthesis and placement of the full RTL.
