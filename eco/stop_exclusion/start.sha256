# The change starts from the routed layout of release 2.1 as make final gds built
# it from the release's scripts. Its change file names nets of that one layout,
# so the copy in build/metal/start must be this final DEF.
a8d6cd31f4045fb53b487db4516b50c94136206a275f0c8e9710511922e2b966  build/metal/start/final.def
