// Row-hash matrices of the banks, written by scripts/gen_hash.py.
package fdb_hash_pkg;

  localparam int MAX_BANKS = 5;

  // row bit i of bank b is the parity of (tag & HASH_ROWS[b][i])
  localparam logic [50:0] HASH_ROWS [5][9] = '{
    '{51'h77549582b84d6, 51'h0b1adaa3d2857, 51'h083b2f30d93ea, 51'h4e2b8d83146bd, 51'h3554f9e934511, 51'h099d6301b0fbd, 51'h0443c27d8ed75, 51'h0b3682d692fcc, 51'h3f91c0acaf0a5},
    '{51'h704e43da9339c, 51'h2565b880f4cf3, 51'h624c3509add75, 51'h7851e8a5da05b, 51'h2150ad665cf17, 51'h46f7b1555a610, 51'h716b37085362b, 51'h1525b1d88d5c7, 51'h0c9b7ce42be11},
    '{51'h18ea0c2494dff, 51'h29f1348bcc593, 51'h0704fa47a67c3, 51'h16be45d6a4551, 51'h420bbb3a06cfc, 51'h33c39ce475981, 51'h06fc4a4f869b2, 51'h2a1e9615330bf, 51'h62e165ead1e22},
    '{51'h4c3e99b650e15, 51'h1336059bf6293, 51'h17076e3946f03, 51'h0ccc458cfae35, 51'h7a03cbf8034da, 51'h554eacfe0a3c0, 51'h4e01bd2b1f296, 51'h783b1046db656, 51'h554e925bed04a},
    '{51'h60f305dc848ef, 51'h6d421caf59436, 51'h1a1dcec639c13, 51'h05bd199c7242f, 51'h39516d4162df8, 51'h671e2c26a8793, 51'h2762722614f67, 51'h39b8cd4d0b0ae, 51'h34151f98ea749}
  };

endpackage
