CI after the supply-script fix
==============================

``make ci JOBS=8`` with an empty HOME in a fresh clone of ``4a77878``, alone on the machine. Against ``ci_07`` the lane's placement now runs the supply script that lifts do-not-touch marks around ``global_connect``, and the pending list has new lane rows.

::

   ci: failed steps: none
   ci: 10 passed, 0 failed in 1211 s

Every step passes. With eight threads and no other load the run took 20.2 minutes, against 27.7 (``ci_06``) and 39 (``ci_07``) on four threads beside the flow runs.
