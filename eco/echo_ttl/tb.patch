diff --git a/tb/hre_tb_pkg.sv b/tb/hre_tb_pkg.sv
--- a/tb/hre_tb_pkg.sv
+++ b/tb/hre_tb_pkg.sv
@@ -90,7 +90,7 @@ package hre_tb_pkg;
       "stalls": return "echo256,throttle,overload";
       "table": return "moves,dr11,after_reset,delete_race,insert_race,duplicate_sweep,full_table,chain_reset";
       "dhcp": return "dhcp,rmw,dr14,dhcp_sweep";
-      "frames": return "dr12,dr13,nd,classify,flood";
+      "frames": return "dr12,dr13,nd,classify,flood,echo_ttl";
       "alias": return "alias,long_path,move_race";
       "tready_late": return "tready_late,record_address,count_forward";
       default: return test;
