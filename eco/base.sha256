# release 1.1's top, written by flow/eco1/base_digests.sh from the build of the release run
# 6_4_eco.odb stands for the DEF that the database gives
5e6dbe987f3bf147689a38056e505c1ef9d65b4268639b057590a6663a34609d  6_4_eco.odb
79cce77cb610bacf1c53edb86acb3920f790c8eb77a9c3af678459c61a4391bb  6_final.def
52648a53983d729ccd8da9dccc5610a46ad9bbddca2118d25024256df49194e2  6_final.v
