+test=workload
+test=detect
+test=cluster
+test=overload
+test=samepss
+test=celltable
+test=wrap
+test=apb
+test=reset_core
+test=reset_apb
+test=reset_min
+test=backpressure
+test=csi_one
+test=csi_two
+test=csi_cluster
+test=csi_replace
+test=csi_disable
+test=csi_workload
+test=csi_reset_core
+test=csi_reset_apb
+test=csi_config
+test=csi_pair
+test=csi_rescan
+test=pairs
+test=flush
+test=carrier_off
+test=opening
+test=long_window
