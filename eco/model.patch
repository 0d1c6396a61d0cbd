diff --git a/model/mvc_model.py b/model/mvc_model.py
index b8759e5..cf2f10a 100644
--- a/model/mvc_model.py
+++ b/model/mvc_model.py
@@ -69,7 +69,7 @@ BLENDS = {"frozen": blend, "rounded": blend_rounded}
 
 # The ECO patch sets this to "rounded". The generated cases, the RTL sweep of
 # the blend check and both command lines follow it.
-BLEND = "frozen"
+BLEND = "rounded"
 
 
 def flag_names(status):
