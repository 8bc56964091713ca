# Base-layer digests of the release 2.1 GDS, the hand-off of the release run of commit 4404779.
# Written by scripts/mask_check.py with -rd digest_file, one merged flat layer per line.
1/0 313ad42caf718d591ea8a79f7cfc1a23b4e24fcfa78c4076f1f2a571f9bfe503
1/251 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
10/0 d3c9d0ed2794dc144eb3748bdc26ba127b6355c4537585962669016c4eb76e34
100/0 e82c171a84a721687f56a3c386f93880d6aba32cde1b744728f434cbc61951fa
11/0 11312eb7b41032ad5381c3ad64fe6042bdce731c7cd8e8f3b3ae6a9628de70d8
12/0 bee0b43cdfb1b67496001540d4469a94897cda4b580394f28b33d9210ad9c0c4
13/0 d6fb0c0b598c3fa8276d2a2727c38a99959ce6364e7c99a940cab7a91c152ed2
16/0 fdd909f1c0feea554418ee0a0c449033515d0093b66cbcfa2570cdc93bd6ec7d
17/0 b744441c01bd2b50d83bc678b0cb427143fc9ced107623a48bc16078e8a7595e
18/0 ef73e084d886bf3b9f677b7c5456031c6d9dd53a0a0a6237e71f8267d640808e
19/0 0ca990ec62dda2cb580ce256fbe0d981b13939fd728e3b983c542e6bd730d0fd
19/251 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
2/0 3efbfe95d1c23d98bde070733b45a0868f8e91a64d8fd9bc923109bcf7b83c22
235/0 8bada84816988533c67403b42504cfb585ae2b5898ad781241bee4a54bc0bfbd
3/251 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
31/0 4e016c639ed85f627d72a6ca3a004d730eff5ef45da2fe13b2f711f353eaa5f1
7/0 d18f9a1aeabeb47d0f284caeb3d4520f00684aee60fe55d286c141c03ea50477
88/0 a7b3b00aee9ea34fc063ccf818f15aea455e41f2db2eb9a7eaea99cd49d2a09e
98/0 7c554355b726a4e92856cf0f3b24fc2867b478e7253bec5f9a5233e7ebc5e0b1
