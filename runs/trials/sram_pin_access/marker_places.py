import re,sys,collections
macros=[]
for line in open(sys.argv[2]):
    w=line.split()
    macros.append((w[0],w[1],w[2],float(w[3]),float(w[4])))
sizes={'sky130_sram_2kbyte_1rw1r_32x512_8':(683.1,416.54),'sky130_sram_1kbyte_1rw1r_32x256_8':(479.78,397.5),'sky130_sram_1kbyte_1rw1r_8x1024_8':(455.3,446.46)}
txt=open(sys.argv[1]).read()
items=re.findall(r'violation type: (.*?)\n\s*srcs: (.*?)\n.*?bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)',txt,re.S)
c=collections.Counter()
for typ,srcs,x1,y1,x2,y2,layer in items:
    x,y=(float(x1)+float(x2))/2,(float(y1)+float(y2))/2
    where='core'
    for name,master,orient,mx,my in macros:
        w,h=sizes.get(master,(0,0))
        if mx-3<x<mx+w+3 and my-3<y<my+h+3:
            where=name+(':bottom' if abs(y-my)<3 else ':top' if abs(y-my-h)<3 else ':side')
    c[(typ,layer,where)]+=1
for k,v in sorted(c.items(),key=lambda kv:-kv[1]): print(v,*k)
print(len(items),'total')
