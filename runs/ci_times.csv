landing,commit,ci_seconds,budget_seconds,what ran
first landing,unrecorded,941,1800,release 1.x flow and checks (as reported by CI)
release 1.0,unrecorded,1047,1800,release 1.x flow and checks (as reported by CI)
release 1.1,77c0268,1841,1800,release 1.x flow and checks with the release 1.1 ECO (as reported by CI)
dry run (clean clone, empty HOME),4a32f4f,2286,3600,release 1.x and MDA3 as two pipelines (36 steps; MDA3's function checks in the release pipeline)
dry run (clean clone, empty HOME),4d9c53d,1711,3600,release 1.x and MDA3 as two pipelines (36 steps; each level's function checks in its own pipeline)
MDA3 first full pass,9826200,1555,3600,release 1.x and MDA3 as two pipelines (36 steps; as reported by CI)
dry run (clean clone, empty HOME; beside the release sign-off run),d1b2633,2348,3600,release 1.x and MDA3 as two pipelines (38 steps; contract check and mutant survivor checks added)
release 2.0,6bfe204,1960,3600,release 1.x and MDA3 as two pipelines (38 steps; as reported by CI)
dry run (clean clone, empty HOME; beside the release sign-off run),a9230d0,3727,3600,release 1.x and MDA3 as two pipelines (40 steps; over the budget while sharing the machine with run 084)
dry run (clean clone, empty HOME; alone on the machine),a9230d0,2905,3600,release 1.x and MDA3 as two pipelines (40 steps)
dry run (clean clone, empty HOME; beside other builds),873d023,3497,3600,release 1.x and MDA3 as two pipelines (41 steps; 1 failed: the port contract on the routed MDA3 top with the fill and grid patches)
dry run (clean clone, empty HOME; beside the release sign-off run),c115a70,3480,3600,release 1.x and MDA3 as two pipelines (41 steps; release 1.x checksums of that commit)
dry run (clean clone, empty HOME; beside the release 1.x sign-off run),2ed47f5,2053,3600,release 1.x and MDA3 as two pipelines (41 steps)
