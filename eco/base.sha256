# written by flow/eco1/base_digests.sh from the build of release 1.1
5e6dbe987f3bf147689a38056e505c1ef9d65b4268639b057590a6663a34609d  tracklet_trigger/6_4_eco.odb
79cce77cb610bacf1c53edb86acb3920f790c8eb77a9c3af678459c61a4391bb  tracklet_trigger/6_final.def
52648a53983d729ccd8da9dccc5610a46ad9bbddca2118d25024256df49194e2  tracklet_trigger/6_final.v
e50d762b1f82b8ab6149088438bc99ef839295ebc3be2c3204428efb42ce0d76  quadrant_matcher/6_final.def
ad52e046f6f11435758aaf8864b34a960a70398cf0320505bc2647d016768009  quadrant_matcher/6_final.gds
669fbe11a859c00497f2e2d76bf255da0680f35beac8b4a3779828dcd7d27cdd  quadrant_matcher/views/quadrant_matcher.lef
5a0c2cc199121855d3329194445b3a0c85e1c4d2585c879c7395c20381dab42b  quadrant_matcher/views/quadrant_matcher.v
2998c376fce2e825b552e98ce31891b9359ba890f2134abf5b72d96a05de4f68  quadrant_matcher/views/quadrant_matcher_ss.lib
a4aa329959318a2f8fbc27d8979a1a44aba442095eda1a6e6f25efd791cb4985  quadrant_matcher/views/quadrant_matcher_tt.lib
f139f407aced1a41b4561d8ca78f33357af6e1a9b7340b89f67db3cc1fb5db51  quadrant_matcher/views/quadrant_matcher_ff.lib
0bdd230128ea89dfbc9b630e2d9418c4e30b2ea901ff2a248ca9951f1d849c59  quadrant_matcher/views/quadrant_matcher_ss.spef
0d482773056cf2e47d8c6c523a8f20519d57f187911e31b8db9e6bac57184094  quadrant_matcher/views/quadrant_matcher_tt.spef
2d652f563a155ec33658c35bbbb2873f30c8754524f58b99c5f14075668660b2  quadrant_matcher/views/quadrant_matcher_ff.spef
