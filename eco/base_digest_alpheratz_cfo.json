{
 "generated": "by scripts/base_digest.py from build/alpheratz_cfo/final.def and build/alpheratz_cfo/final.gds",
 "top": "alpheratz_cfo",
 "cells": 705755,
 "places": "a16569407cd7d92e",
 "masters": {
  "AND2x2_ASAP7_75t_L": [
   890,
   "eeeda6bae0ebdc38"
  ],
  "AND2x4_ASAP7_75t_L": [
   68,
   "26e08cacd2de1b57"
  ],
  "AND2x6_ASAP7_75t_L": [
   20,
   "25194dd7311f2d9d"
  ],
  "AND3x1_ASAP7_75t_L": [
   204,
   "78ea14ca20046944"
  ],
  "AND3x2_ASAP7_75t_L": [
   18,
   "0fd7480b24ecbffe"
  ],
  "AND3x4_ASAP7_75t_L": [
   13,
   "8147dfbeb1a8ad01"
  ],
  "AND4x1_ASAP7_75t_L": [
   69,
   "7b3ddc3025bcae76"
  ],
  "AND4x2_ASAP7_75t_L": [
   5,
   "199e7aa61ed1b6c1"
  ],
  "AND5x1_ASAP7_75t_L": [
   30,
   "3fb40f29ffe482a1"
  ],
  "AO211x2_ASAP7_75t_L": [
   1,
   "8ae9d31b580bb5f0"
  ],
  "AO21x1_ASAP7_75t_L": [
   919,
   "b2306a4d07ad1c81"
  ],
  "AO21x2_ASAP7_75t_L": [
   72,
   "a8357d4340fbfc8a"
  ],
  "AO221x1_ASAP7_75t_L": [
   253,
   "516d77dcf4999149"
  ],
  "AO221x2_ASAP7_75t_L": [
   3,
   "fc241096f1e82a02"
  ],
  "AO222x2_ASAP7_75t_L": [
   569,
   "dcc301d9d51161f4"
  ],
  "AO22x1_ASAP7_75t_L": [
   146,
   "0e35ef3090e4cc3b"
  ],
  "AO22x2_ASAP7_75t_L": [
   17,
   "7d712f90383d056a"
  ],
  "AO31x2_ASAP7_75t_L": [
   1,
   "db1c0ca3935c9a93"
  ],
  "AO32x1_ASAP7_75t_L": [
   2501,
   "d218e96e80c10e5b"
  ],
  "AO32x2_ASAP7_75t_L": [
   149,
   "d615853d3fbf260a"
  ],
  "AO331x1_ASAP7_75t_L": [
   115,
   "1dbd125f56ad2833"
  ],
  "AO331x2_ASAP7_75t_L": [
   5,
   "a5d6deec7c91086c"
  ],
  "AO332x1_ASAP7_75t_L": [
   395,
   "1d2e63b9f1a49398"
  ],
  "AO332x2_ASAP7_75t_L": [
   97,
   "ba298530d6ef348e"
  ],
  "AO33x2_ASAP7_75t_L": [
   67,
   "c4a766e904f54590"
  ],
  "AOI211x1_ASAP7_75t_L": [
   6,
   "a4cc422b401960a1"
  ],
  "AOI21x1_ASAP7_75t_L": [
   306,
   "fde53f98fc263266"
  ],
  "AOI221x1_ASAP7_75t_L": [
   5,
   "bc5dbaa6dc841082"
  ],
  "AOI22x1_ASAP7_75t_L": [
   83,
   "5e41146abfe06077"
  ],
  "BUFx10_ASAP7_75t_L": [
   12,
   "2849653fd33555b7"
  ],
  "BUFx12_ASAP7_75t_L": [
   5,
   "5a8b398cf06dabfc"
  ],
  "BUFx12f_ASAP7_75t_L": [
   229,
   "7d8337190385025a"
  ],
  "BUFx16f_ASAP7_75t_L": [
   14,
   "6cfd21794a8e1fa1"
  ],
  "BUFx24_ASAP7_75t_L": [
   5,
   "da098120773022b2"
  ],
  "BUFx2_ASAP7_75t_L": [
   6915,
   "8035f6911b1ea55c"
  ],
  "BUFx3_ASAP7_75t_L": [
   2251,
   "fbaea9ba53151418"
  ],
  "BUFx4_ASAP7_75t_L": [
   211,
   "35041062076ef55d"
  ],
  "BUFx4f_ASAP7_75t_L": [
   94,
   "d34689b7dbb15668"
  ],
  "BUFx5_ASAP7_75t_L": [
   337,
   "9f7ebca76a243d53"
  ],
  "BUFx6f_ASAP7_75t_L": [
   305,
   "80cb651aa523b3cc"
  ],
  "BUFx8_ASAP7_75t_L": [
   48,
   "f720069824bad3aa"
  ],
  "FAx1_ASAP7_75t_L": [
   2393,
   "6b34f20c2e8b969e"
  ],
  "FILLER_ASAP7_75t_L": [
   639592,
   "ebd124247f72efa0"
  ],
  "FILLERxp5_ASAP7_75t_L": [
   13633,
   "b2ddb6e7071e0b15"
  ],
  "HB3xp67_ASAP7_75t_L": [
   1011,
   "9b7d752c5642bbb2"
  ],
  "HB4xp67_ASAP7_75t_L": [
   1818,
   "9155795c8898d42f"
  ],
  "ICGx1_ASAP7_75t_L": [
   14,
   "237e8bdadfc85f5b"
  ],
  "ICGx3_ASAP7_75t_L": [
   3,
   "4bd1426ab99ba4c4"
  ],
  "INVx11_ASAP7_75t_L": [
   21,
   "06dd2c908f79f758"
  ],
  "INVx13_ASAP7_75t_L": [
   9,
   "21b90b0fc778c8d6"
  ],
  "INVx1_ASAP7_75t_L": [
   6171,
   "ecaca84552a11ea5"
  ],
  "INVx2_ASAP7_75t_L": [
   994,
   "cdeb647fbadbe1e3"
  ],
  "INVx3_ASAP7_75t_L": [
   336,
   "149091adbdd4f380"
  ],
  "INVx4_ASAP7_75t_L": [
   191,
   "ef21167c367dfec7"
  ],
  "INVx5_ASAP7_75t_L": [
   72,
   "e88c01aded8541eb"
  ],
  "INVx6_ASAP7_75t_L": [
   58,
   "c120bb7715fdc7e1"
  ],
  "INVx8_ASAP7_75t_L": [
   52,
   "c4294900925cf101"
  ],
  "MAJx2_ASAP7_75t_L": [
   233,
   "ff4df0ccdc8da7e1"
  ],
  "NAND2x1_ASAP7_75t_L": [
   526,
   "2ae4f7c6864fa6bc"
  ],
  "NAND2x2_ASAP7_75t_L": [
   19,
   "6b5949f966f238e8"
  ],
  "NAND3x1_ASAP7_75t_L": [
   2,
   "eaac5b1206bbb4f3"
  ],
  "NOR2x1_ASAP7_75t_L": [
   388,
   "94257bcaf276ee48"
  ],
  "NOR2x2_ASAP7_75t_L": [
   11,
   "0648b7044d677a11"
  ],
  "NOR3x1_ASAP7_75t_L": [
   1,
   "7f1bd3364958f17f"
  ],
  "OA211x2_ASAP7_75t_L": [
   147,
   "946e227d67a8639c"
  ],
  "OA21x2_ASAP7_75t_L": [
   388,
   "19820fcb03a1b188"
  ],
  "OA222x2_ASAP7_75t_L": [
   492,
   "a63a47dd865c9bcf"
  ],
  "OA22x2_ASAP7_75t_L": [
   168,
   "2669b256428130e7"
  ],
  "OA331x1_ASAP7_75t_L": [
   159,
   "63ed0502724fcaf1"
  ],
  "OA331x2_ASAP7_75t_L": [
   30,
   "61a6480044796e4b"
  ],
  "OA332x1_ASAP7_75t_L": [
   399,
   "70a41623eb56d479"
  ],
  "OA332x2_ASAP7_75t_L": [
   24,
   "3607274d272f6b3e"
  ],
  "OA33x2_ASAP7_75t_L": [
   47,
   "966286033967453c"
  ],
  "OAI21x1_ASAP7_75t_L": [
   319,
   "fbcd3a1f6d244a19"
  ],
  "OAI22x1_ASAP7_75t_L": [
   223,
   "be4e753f0f8bdb25"
  ],
  "OR2x2_ASAP7_75t_L": [
   905,
   "19b53fc8e3cf8e69"
  ],
  "OR2x4_ASAP7_75t_L": [
   34,
   "b72757646302c5aa"
  ],
  "OR2x6_ASAP7_75t_L": [
   8,
   "0e00bf94f1167477"
  ],
  "OR3x1_ASAP7_75t_L": [
   214,
   "fcfd5781c86ab549"
  ],
  "OR3x2_ASAP7_75t_L": [
   17,
   "115ff781923fbb27"
  ],
  "OR3x4_ASAP7_75t_L": [
   7,
   "db8ad96431e3fcf7"
  ],
  "OR4x1_ASAP7_75t_L": [
   54,
   "7eb7c8e125da885c"
  ],
  "OR4x2_ASAP7_75t_L": [
   2,
   "3a530cf8e91d84bf"
  ],
  "OR5x1_ASAP7_75t_L": [
   23,
   "c2ee4b37ed72b60c"
  ],
  "SDFHx1_ASAP7_75t_L": [
   4544,
   "9d6b2296aed04eab"
  ],
  "SDFHx2_ASAP7_75t_L": [
   900,
   "88cadfafd3ec7886"
  ],
  "SDFHx3_ASAP7_75t_L": [
   139,
   "b3540d5ab0ffeb72"
  ],
  "SDFHx4_ASAP7_75t_L": [
   344,
   "8e86e38aacfe0114"
  ],
  "TAPCELL_ASAP7_75t_L": [
   9952,
   "c57ea0bcd17777fb"
  ],
  "TIEHIx1_ASAP7_75t_L": [
   73,
   "4f626ac65a8aa930"
  ],
  "TIELOx1_ASAP7_75t_L": [
   73,
   "8bcb3c3347e9262d"
  ],
  "XNOR2x1_ASAP7_75t_L": [
   136,
   "6243b9ae90488399"
  ],
  "XNOR2x2_ASAP7_75t_L": [
   267,
   "865d7241b5860a77"
  ],
  "XOR2x1_ASAP7_75t_L": [
   127,
   "e820b93a68723d48"
  ],
  "XOR2x2_ASAP7_75t_L": [
   526,
   "714a47a3cd392bb9"
  ],
  "cfo_tile": [
   8,
   "1cdf27c2976a234a"
  ],
  "fakeram7_128x64": [
   2,
   "4c0a51d34b5b23a1"
  ],
  "fakeram7_256x32": [
   1,
   "58174e14c88079fc"
  ],
  "fakeram_256x64": [
   2,
   "99ce870a7cd83327"
  ]
 },
 "base_layers": {
  "Active 11/0": "9e812a6fa51bce1a",
  "BOUNDARY 100/0": "d892ebf0d1510eec",
  "Die 235/0": "67c4439f75a10c24",
  "GCut 10/0": "ea8d7f94be537306",
  "Gate 7/0": "87b58e58fcb8ff01",
  "LIG 16/0": "ac259dc3d47dce75",
  "LISD 17/0": "2f301017481385fa",
  "LVT 98/0": "d892ebf0d1510eec",
  "Nselect 12/0": "99a79bab84c15307",
  "P_SUB 3/251": "ae0ae7b918a0978c",
  "Pselect 13/0": "de8e49a5430abf18",
  "SDT 88/0": "dcba571965cf26b6",
  "V0 18/0": "3ffd52b5e140859c",
  "fin 2/0": "e047e3423b33d3fc",
  "well 1/0": "2940e13b9de42c12",
  "well 1/251": "d0609939ae120551"
 }
}
