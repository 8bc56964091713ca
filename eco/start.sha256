# The functional ECO of release 1.2 starts from the routed layout of release 1.1
# (commit 0a998f8), which make rebuilds from the unchanged scripts. The flow runs
# at fixed thread counts and repeats exactly, so the rebuilt final DEF must have
# the digest of the release build below, or the ECO would land on another layout.
c402635b0b5845b406f58a91347dcb991ddffd2ffb707193f6baf4ff7b036784  build/layout/final.def
