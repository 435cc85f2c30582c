Run 59: layout of the repaired RTL with the route check (under way)
===================================================================

Cause
-----

No finished layout holds the GFEC list-queue repair of commit 08eb147: run 58 stopped in its first
ECO round, and its build folder is gone with the machine that held it. Run 59 lays A0 out again
from synthesis, with the route check before the finish (commit 1525850), which times the last ECO
round's route on its own extraction and routes its detours that break timing again or stops the
run. B0, the hand-off views, the base-layer comparison and both sign-offs follow on its final
database.

Run
---

A clone of commit 9c5e269 with an empty build folder ran ``make route`` at twelve threads
(FECRX_THREADS=12) from 07:04. On the route stage's end a script takes the clone to the latest
commit of main and runs ``make final`` at twelve threads; the stages through detailed routing are
not redone, since their inputs are unchanged from 9c5e269 (the stamps compare content).

==============================  ==========================  ==========================
Stage                           Run 58                      Run 59
==============================  ==========================  ==========================
synthesis: cells                102,808                     102,808
==============================  ==========================  ==========================
